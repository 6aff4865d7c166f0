# lpa_top, memory BIST at the main clock
source constraints/lpa_top/clocks.sdc

# Test pins are static in this mode. The BIST select stays free, so its own
# arcs into the macros are timed.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/derates.sdc
source constraints/drive.sdc
source constraints/lpa_top/sram.sdc
source constraints/lpa_top/ports.sdc
source constraints/lpa_top/async_pins.sdc
source constraints/lpa_top/crossings.sdc
