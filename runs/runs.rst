==========
Run record
==========

One row per run that decided something. Slacks are setup at ss_100C_1v60 in
``func`` (hold at ff_n40C_1v95 where given), in ns, from the flow's own reports
with the router's estimated or extracted parasitics as the stage allows. Cells
and area count standard cells only, without the macros and the lane blocks.
Each run has a short record in this folder.

=====  =====  ==========  ==============  =======  ========  ======  ========  =====  =========  ===============
Run    Level  Commit      Stage reached   WNS      TNS       Hold    Overflow  DRC    Cells      Record
=====  =====  ==========  ==============  =======  ========  ======  ========  =====  =========  ===============
S1     lane   bfcdd6c+    synthesis       -0.45    -6.44     n/a     n/a       n/a    15,423     synth_trial
S1     top    bfcdd6c+    synthesis       -3.17    -60.44    n/a     n/a       n/a    14,159     synth_trial
S2     lane   89f9a48     synthesis       -0.42    -3.65     n/a     n/a       n/a    15,333     synth_trial
S2     top    89f9a48     synthesis       -0.41    -68.85    n/a     n/a       n/a    14,284     synth_trial
P1     lane   S1 netlist  placement       +0.64    0.00      -0.01   n/a       n/a    see rec.   place_first
P1     top    S1 netlist  placement       +1.29    0.00      n/a     n/a       n/a    see rec.   place_first
R1     lane   S1 netlist  detailed route  +0.27    0.00      +0.05   6         0      see rec.   route_first
R1     top    S1 netlist  detailed route  -3.76    see rec.  n/a     521       0      see rec.   route_first
B1     top    6636a32     RTL testbench   n/a      n/a       n/a     n/a       n/a    n/a        signoff_bench
L1     lane   89f9a48+    sign-off        -2.917   see rec.  -0.129  n/a       9      see rec.   signoff_lane
L2     lane   see rec.    sign-off        met      0.00      met     n/a       0      see rec.   signoff_lane
L3     lane   see rec.    sign-off PASS   +0.336   0.00      +0.080  n/a       0      236,400    signoff_lane
L4     lane   4610322     sign-off PASS   +0.342   0.00      +0.080  n/a       0      236,400    signoff_lane
T1     top    see rec.    antenna repair  -1.23    -25.62    -0.94   0         0      see rec.   clock_top
T10    top    see rec.    antenna         +0.512   0.00      +0.067  0         0      see rec.   close_top
T11    top    8d1bfa4     antenna         +0.019   0.00      +0.061  0         0      297,430    close_top
TS0    top    see rec.    sign-off PASS   +0.512   0.00      +0.067  0         0      298,910    signoff_top
TS1    top    8d1bfa4     sign-off PASS   +0.019   0.00      +0.061  0         0      297,430    signoff_top
L5     lane   7fcc167     sign-off        +0.363   0.00      +0.092  0         0      see rec.   close_block
L6     lane   3a61f2e     sign-off PASS   +0.412   0.00      +0.048  0         0      235,971    close_block
T12    top    8662383     antenna         +0.590   0.00      +0.150  0         0      see rec.   close_block
T13    top    336eeae     antenna         +0.450   0.00      +0.120  0         0      287,509    close_block
T14    top    caecfdf     antenna         +0.450   0.00      +0.120  0         0      287,509    close_block
TS2    top    caecfdf     sign-off PASS   +0.521   0.00      +0.062  0         0      287,510    close_block
R1     both   07e3ed9     sign-off PASS   +0.521   0.00      +0.062  0         0      287,510    release
L7     lane   61c4a99     sign-off        +0.488   0.00      +0.033  0         0      235,240    recovery
L8     lane   42c421b     sign-off PASS   +0.501   0.00      +0.054  0         0      234,877    recovery
K1     top    c48a352     sign-off parts  +0.531   0.00      +0.109  0         0      see rec.   recovery
X1     top    f38476f     sign-off parts  +0.290   0.00      +0.068  0         0      see rec.   recovery
T15    top    98dbf23     antenna         +0.24    0.00      +0.10   0         0      289,329    recovery
T16    top    6b952ad     antenna         +0.14    0.00      +0.05   0         0      275,216    recovery
TS3    top    6b952ad     sign-off        +0.306   0.00      +0.051  0         0      275,216    recovery
TS4    top    697f8ed     sign-off FAIL   +0.227   0.00      +0.041  0         0      276,657    recovery
T18    top    6db1ffb     antenna         +0.10    0.00      +0.05   0         0      274,462    recovery
TS5    top    6db1ffb     sign-off FAIL   n/a      n/a       n/a     0         0      see rec.   recovery
T19    top    a3e64c8     antenna         n/a      n/a       n/a     0         0      see rec.   recovery
TS6    top    a3e64c8     sign-off FAIL   +0.100   0.00      +0.051  0         0      274,470    recovery
T20    top    5210fe1     antenna         +0.10    0.00      +0.05   0         0      274,481    recovery
TS7    top    5210fe1     sign-off        +0.100   0.00      +0.051  0         0      274,481    recovery
T21    top    8da75ca     antenna         +0.09    0.00      +0.05   0         0      274,468    recovery
TS8    top    8da75ca     sign-off PASS   +0.096   0.00      +0.051  0         0      274,468    recovery
T22    top    d046a93     antenna         +0.09    0.00      +0.04   0         0      274,441    recovery
TS9    top    d046a93     sign-off PASS   +0.092   0.00      +0.039  0         0      274,441    recovery
R2     both   970f46a     sign-off PASS   +0.092   0.00      +0.039  0         0      274,441    release
L9     lane   e3d55b1     sign-off PASS   +0.501   0.00      +0.054  0         0      234,877    eco
E1     top    e3d55b1+    route, stopped  -13.37             +0.01   1,052     14946             eco
E10    top    9fba0f3+    tiles           +0.06    0.00      +0.05   0         0                 eco
ES2    top    9fba0f3+    sign-off FAIL   +0.063   0.00      +0.049  0         0      281,999    eco
E12    top    9fba0f3+    tiles           +0.08    0.00      +0.05   0         0                 eco
ES3    top    9fba0f3+    sign-off PASS   +0.079   0.00      +0.051  0         0      282,495    eco
ES4    top    ebfc993     sign-off PASS   +0.081   0.00      +0.051  0         0      282,482    eco
E14    top    ebfc993+    tiles           +0.08    0.00      +0.04   0         0                 eco
E15    top    ebfc993+    route, stopped                                                         eco
ES5    top    ebfc993+    sign-off FAIL   +0.083   0.00      +0.037  0         0      282,010    eco
E17    top    81d84b0     tiles           +0.08    0.00      +0.04   0         0                 eco
ES6    top    81d84b0     sign-off FAIL   +0.083   0.00      +0.037  0         0      282,018    eco
R3     both   7178d35     sign-off FAIL   +0.083   0.00      +0.037  0         0      282,018    release
R4     both   0e614dd     sign-off OPEN   +0.083   0.00      +0.037  0         0      282,018    release
E18    top    d5e9e2c+    route, stopped                                                         eco
E19    top    d5e9e2c+    route, stopped                                                         eco
E20    top    d5e9e2c+    route, stopped                                                         eco
E21    top    d5e9e2c+    antenna, stop.                                                         eco
E22    top    d5e9e2c+    tiles           -0.75    -3.07     +0.04   0         0                 eco
E23    top    4f2812e     tiles           +0.04    0.00      +0.04   0         0                 eco
ES9    top    4f2812e     sign-off FAIL   +0.045   0.00      +0.037  0         0      281,974    eco
E24    top    c72aab2+    closure, stop.  -0.19              +0.04   0         0                 eco
E25    top    c72aab2+    route, stopped                                                         eco
E26    top    c72aab2+    route, stopped                                                         eco
E27    top    4383efc     tiles           +0.06    0.00      +0.04   0         0                 eco
ES10   top    4383efc     sign-off FAIL   +0.061   0.00      +0.038  0         0      282,009    eco
R5     both   01bc1f6     sign-off PASS   +0.061   0.00      +0.038  0         0      282,009    release
L10    lane   30bfda7     antenna         +0.07    0.00      +0.05   0         0                 spares
T23    top    30bfda7     antenna         +0.13    0.00      +0.05   0         0                 spares
L11    lane   860ba02+    sign-off        +0.402   0.00      +0.064  0         0      236,587    spares
T24    top    860ba02+    global route    n/a      n/a       n/a     2         n/a               spares
L12    lane   860ba02+    antenna         +0.17    0.00      +0.05   0         0                 spares
T25    top    860ba02+    antenna         +0.47    0.00      +0.04   0         0                 spares
T26    top    860ba02+    placement       n/a      n/a       n/a     n/a       n/a               spares
L13    lane   c032c29     sign-off        +0.369   0.00      +0.008  0         0      237,650    spares
T27    top    c032c29     antenna         +0.52    0.00      +0.05   0         0                 spares
TS10   top    c032c29     sign-off        +0.523   0.00      +0.052  0         0      282,637    spares
R6     both   055e3c5     sign-off PASS   +0.523   0.00      +0.052  0         0      282,637    release
E28    top    9f4b059+    held route      n/a      n/a       n/a     n/a       1      n/a        dropped
E29    top    9f4b059+    held route      n/a      n/a       n/a     n/a       1      n/a        dropped
E30    top    9f4b059+    held route      n/a      n/a       n/a     n/a       1      n/a        dropped
E31    top    9f4b059+    held route      n/a      n/a       n/a     n/a       0      +4 cells   dropped
E32    top    9f4b059+    held route      n/a      n/a       n/a     n/a       0      n/a        dropped
E33    top    9f4b059+    held route      n/a      n/a       n/a     n/a       n/a    n/a        dropped
E34    top    9f4b059+    held route      n/a      n/a       n/a     n/a       n/a    n/a        dropped
E35    top    2c26792     held route      n/a      n/a       n/a     0         0      282,637    dropped
ES11   top    2c26792     sign-off FAIL   +0.526   0.00      +0.052  0         0      282,637    dropped
E36    top    6573734     held route      n/a      n/a       n/a     0         0      282,637    dropped
ES12   top    6573734     sign-off FAIL   +0.526   0.00      +0.052  0         0      282,637    dropped
R7     both   15f4884     sign-off PASS   +0.526   0.00      +0.052  0         0      282,637    release
L14    lane   337f251+    sign-off PASS   +0.424   0.00      +0.045  0         0      239,116    outline
T28    top    337f251+    antenna         +0.40    0.00      +0.03   0         0                 outline
TS11   top    337f251+    sign-off FAIL   +0.409   0.00      +0.034  0         0      283,229    outline
T29    top    337f251+    antenna         +0.12    0.00      +0.05   0         0                 outline
TS12   top    337f251+    sign-off FAIL   +0.291   0.00      +0.047  0         0      289,561    outline
T30    top    0ef688b     antenna         +0.12    0.00      +0.05   0         0                 outline
TS13   top    0ef688b     sign-off PASS   +0.291   0.00      +0.047  0         0      289,514    outline
R8     both   861259d     sign-off PASS   +0.291   0.00      +0.047  0         0      289,514    release
=====  =====  ==========  ==============  =======  ========  ======  ========  =====  =========  ===============

T10 and TS0 used the working tree's flow of 05:04 on a netlist that a clean build does not give, and
T11 and TS1 the committed flow on the netlist that it does; their slacks are sign-off's, and their
area is sign-off's cell area in um2. Runs L2, L3 and T1 used the flow committed as 9659162 (the lane closure and
the designed top tree); the area of L3 is the sign-off's cell area
in um2. Synthesis slacks are the synthesis tool's own figures with ideal clocks and
wires estimated by fan-out, before any repair. ``bfcdd6c+`` marks RTL that was
not yet committed when the run was made (the units were landed in the next
commits without change to the paths shown).

L7, L8 and TS3 to TS9 give sign-off's slacks and cell area (L7, TS3 and TS4
failed only their record of the earlier figures, TS4 also the port buffer of
``hresetn``, TS5 was stopped after its electrical check failed on one net, and TS6 failed the
antenna check on one net and its record); K1 and X1 were partial sign-off runs (parasitics and timing) on
copies of R1's layout with one change each. T15 to T22 give the flow's own
figures at its last stage, with the same extraction as sign-off.

L9, ES2 to ES6, R3 and R4 (the release runs of 1.2) give sign-off's slacks and cell area; L9 is release 1.1's lane with the merge run in its bench, and ES2 to ES6 are sign-off runs of the ECO'd top of release 1.2 (ES2 failed the clock slew of the new flops, ES5 one new net's slew and load, ES5 and ES6 gate-level runs of the patched testbench, and ES5 and ES6 have the goal on nets rerouted open). E1 to E17 are runs of the ECO stage, with the flow's own figures at its end; E1 stopped in detailed routing, E15 found no pin access, and the runs between those shown are in the ECO's record. ``+`` after a commit marks a working tree with the stage's later changes.

E18 to E27 are runs of release 1.2.1's ECO stage, with release 1.1's wires held
in every route, and the flow's own figures at its end; those stopped are in the
ECO's record. ES9 and ES10 are sign-off runs of the ECO'd top on E23 and E27:
ES9 failed electrical (slew and load on one net after an antenna buffer), and
both failed the goal check only because the goal on nets rerouted passed (645
and 651 against 660) while its pending row still stood, which the check asks to
be removed. R5 is the release run of 1.2.1, from a clean clone, whose ECO'd top
is E27's layout byte for byte. E18's log went with its machine.

L5, L6, TS2, R1 and R2 give sign-off's slacks (R1's and R2's the top's, from the release runs of 1.0 and 1.1) and cell area, T12 to T14 the flow's own
figures at its last stage with its extraction. The lane of L6 was rebuilt byte
for byte by the flow of 336eeae, which changed only the scan stitcher that both
levels share.

L10 to L13 and T23 to T27 are runs of release 1.3's base, with the tile drop
unit in the RTL, and give the flow's own figures at its last stage; L11, L13
and TS10 are sign-off runs, which failed only their record of release 1.1's
figures (and TS10 the lane's verdict that it caused). L10 and T23 have no
spares. T24 stopped at global route, and T26 ran only the top's placement to
judge the spare rule of c032c29. ``860ba02+`` marks the working tree on the
way to c032c29. The runs' record is ``spares``. R6 is the release run of 1.3,
from a clean clone, with the top's sign-off figures; its layouts are L13's and
T27's byte for byte.

E28 to E36 are the held routes of release 1.3.1's ECO on the top of T27, each
from its own edit list, and their DRC column counts the router's violations left
on the changed nets. E31 stopped because the router's antenna cure added four
cells, and E33 and E34 found no access to their branch pins. ES11 and ES12 are
sign-off runs of the ECO'd top of E35 and E36. ES11 failed frozen, electrical,
levels and record, ES12 only levels, on the lane's run L13 of this machine. The
runs' record is ``dropped``. ``9f4b059+`` marks the working tree on the way to
2c26792. R7 is the release run of 1.3.1, from a clean clone, with the ECO'd
top's sign-off figures; its ECO'd layout is E36's byte for byte.

L14 and T28 to T30 are runs of release 1.4's base at the outlines delivered at
RTL freeze, with the lane's pins in their delivered places and STATUS.DROPPED in
the RTL; T28 to T30 give the flow's own figures at its last stage. L14 is the
lane's layout and its sign-off run, whose first pass failed only its record of
release 1.3's figures; the flow of 0ef688b rebuilt it byte for byte. TS11 failed
levels (on that first lane pass) and record, and TS12 electrical, on one net's
slew and load after 30 antenna diodes. T28 has the block's slices straight
across from the lanes' pins, T29 and T30 in bit order. ``337f251+`` marks the
working tree on the way to 0ef688b. The runs' record is ``outline``. R8 is the
release run of 1.4, from a clean clone, with the top's sign-off figures; its
layouts are L14's and T30's byte for byte.
