# Database of the ECO'd top from its final DEF, for the scan and floorplan checks
source flow/lpa_top/setup.tcl

read_kit_lefs $block_lefs
read_def $::env(ECO_FINAL_DEF)
write_db $::env(ECO_FINAL_DB)
