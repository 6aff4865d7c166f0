# Synthesis of one level, with its settings from tools.mk
set level $::env(SYNTH_LEVEL)
set out_dir $::env(SYNTH_OUT)
set cells_lib $::env(SYNTH_CELLS_LIB)
set sram_lib $::env(SYNTH_SRAM_LIB)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The cell library comes first because it sets the units, and the SRAM view
# comes last. The top always reads the routed lane's slow view, so that its
# netlist does not depend on the order of the build.
read_liberty $cells_lib
if {$level eq "lpa_top"} {
  if {![info exists ::env(SYNTH_LANE_LIB)] || ![file exists $::env(SYNTH_LANE_LIB)]} {
    error "synthesis of lpa_top needs the lane's slow view (SYNTH_LANE_LIB)"
  }
  read_liberty $::env(SYNTH_LANE_LIB)
}
read_liberty $sram_lib

read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELLS_LEF) $::env(SYNTH_SRAM_LEF)

# Cells the flow must not use
# Scan and enable flops are left to the scan step, latches and tri-states are
# never wanted, and delay cells belong to hold repair.
set_dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlx*
  sky130_fd_sc_hd__dlr*
  sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__dlygate*
  sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__ebufn_*
  sky130_fd_sc_hd__einv*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Register naming for the checks
# Every register of the RTL keeps its name and polarity, so that equivalence
# and the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# At the top the lane is a hardened block, so only its port list is read.
set files [split [string trim $::env(SYNTH_RTL)]]
if {$level eq "lpa_top"} {
  read_rtl -top $level -blackbox lpa_lane {*}$files
} else {
  read_rtl -top $level {*}$files
}
link_design

# Instantiated kit cells
# Clock muxes, clock gates and the SRAM pin drivers stay exactly as written.
set kit_cells [get_cells -hierarchical -quiet -filter {ref_name =~ sky130_fd_sc_hd__*}]
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# estimated tree must not move the port times. A zero network latency makes
# every register take the edge as given.
set_clock_latency 0.0 [all_clocks]

# A late derate 5% above the sign-off one leaves room for what layout loses.
set_timing_derate -late 1.10 -cell_delay

file mkdir $out_dir
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Reports at the sign-off derate
set_timing_derate -late 1.05 -cell_delay

write_netlist $out_dir/$level.v
write_register_record $out_dir/$level.registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
