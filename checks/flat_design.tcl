# The top linked with the netlist of each lane instance, at one corner

set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set stage $::env(CHECK_STAGE)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set sram sky130_sram_1kbyte_1rw1r_32x256_8

# The SRAM constraints derate the macro by the role of the corner, as in sign-off
switch -- $corner {
  ss_100C_1v60 { set ::SIGNOFF_ROLE slow }
  tt_025C_1v80 { set ::SIGNOFF_ROLE typical }
  ff_n40C_1v95 { set ::SIGNOFF_ROLE fast }
  default {
    puts "FAIL unknown corner $corner"
    exit 1
  }
}
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built [expr {$stage ni {floorplan scan pdn place}}]

# Inputs
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
set inputs [list $cell_lib $sram_lib $views/lpa_top.v $views/lpa_lane.v \
  $views/lpa_top.$corner.spef $views/lpa_lane.$corner.spef]
foreach input $inputs {
  if {![file readable $input]} {
    puts "FAIL missing $input"
    exit 1
  }
}

set sources {}
foreach level {lpa_top lpa_lane} {
  if {[file readable $views/$level.source]} {
    set stream [open $views/$level.source]
    lappend sources [string trim [read $stream]]
    close $stream
  }
}

define_corners $corner
read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $views/lpa_top.v
read_verilog $views/lpa_lane.v

# Linking again deletes the constraints and parasitics, so every mode starts from the netlist
proc load_mode {mode} {
  link_design lpa_top
  read_spef $::views/lpa_top.$::corner.spef
  foreach lane $::lanes {
    read_spef -path $lane $::views/lpa_lane.$::corner.spef
  }
  check_annotation
  set ::SIGNOFF_MODE $mode
  read_sdc constraints/lpa_top.$mode.sdc
  foreach extra [dict get $::mode_extras $mode] {
    read_sdc $extra
  }
}

# The files that the sign-off configuration reads after each mode's own
set mode_extras {
  func {constraints/lpa_top/scan_hops.sdc constraints/lpa_top/macro_pins.sdc}
  mbist {constraints/lpa_top/scan_hops.sdc constraints/lpa_top/macro_pins.sdc}
  shift {constraints/lpa_top/macro_pins.sdc}
  capture {constraints/lpa_top/macro_pins.sdc}
}

# A parasitics file from another netlist leaves nets bare, with warnings only. Unused outputs and constant nets
# are listed too (the placement estimate leaves out tie-off trees), and pass.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [lrange [split $text \n] 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq "" || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
          lappend bare [get_full_name $pin]
          break
        }
      }
    }
  }
  if {[llength $bare]} {
    puts "FAIL [llength $bare] driven nets have no parasitics, such as [lrange $bare 0 4]"
    exit 1
  }
}

proc macro_cells {} {
  set macros [get_cells -quiet u_stack*.u_mem_*.u_sram.u_macro]
  if {[llength $macros] != 12} {
    puts "FAIL [llength $macros] of the 12 SRAM macros found"
    exit 1
  }
  return $macros
}

# Rising clock arrival at a pin, late or midway between early and late, and empty where no clock arrives
proc late_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return $late
}

proc mid_arrival {pin} {
  set late [late_arrival $pin]
  if {$late eq ""} {
    return ""
  }
  return [expr {($late + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc print_header {title} {
  puts ""
  puts "$title at $::corner"
  foreach line $::sources {
    puts "  $line"
  }
}
