# lpa_top, functional mode
source constraints/lpa_top/clocks.sdc

# Test pins are static in this mode
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The BIST select register of each memory stack steers every macro input mux.
# Holding it at 0 leaves the functional paths, and the mbist mode times the
# BIST arcs.
set_case_analysis 0 [get_pins {u_stack*.stage_select*/Q}]

source constraints/derates.sdc
source constraints/drive.sdc
source constraints/lpa_top/sram.sdc
source constraints/lpa_top/ports.sdc
source constraints/lpa_top/async_pins.sdc
source constraints/lpa_top/crossings.sdc
