# lpa_lane, functional mode
set clk_period 9.615
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is static in this mode
set_case_analysis 0 [get_ports scan_en]

source constraints/derates.sdc
source constraints/drive.sdc
source constraints/lpa_lane/ports.sdc

# Scan data only. Every load of scan_out at the top is a scan-in pin or a
# lockup in front of one, and with scan_en at 0 no scan-in pin is selected, so
# nothing launched here is ever captured in this mode. The equivalence proof of
# each netlist with scan_en held at 0 against the RTL, which has no scan path,
# shows it. The lockup at the chain's end opens on the low phase and would
# otherwise be timed against the functional output budget.
set_false_path -to [get_ports scan_out*]
