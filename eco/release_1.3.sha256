# Release 1.3's final layouts as its release run R6 built them, from a clean clone of 055e3c5
95adeba6d54b73ef3c078a9f9f67d2e0e7229c0137bc2a8f6314757c809f0111  build/lpa_top/pnr/final.def
c18b5d103cf02ffebb0bd168330b0ed12ce637848d10d155522b5ce8ad65f59b  build/lpa_top/final.gds
c82efa4cc70b82f9beb62f3c10dd916d8aebe2db31386cb7f2fd3f37c185b99a  build/lpa_lane/pnr/final.def
d8152204a95bdabda73cafbb3d526ff13addadbb7e3da82dfe042249b9f05b66  build/lpa_lane/final.gds
