# Read-back of a level's routed netlist, then of its parasitics and mode constraints on that netlist

source flow/handoff/common.tcl
source flow/common/kit.tcl

set level $::env(HANDOFF_LEVEL)
set dir $::env(HANDOFF_DIR)
set netlist $::env(HANDOFF_NETLIST)
set spefs $::env(HANDOFF_SPEFS)
set sdcs $::env(HANDOFF_SDCS)
set sram sky130_sram_1kbyte_1rw1r_32x256_8
set sram_views $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# The top links its lanes to their hand-off views
set block_lefs {}
set block_libs {}
set flow_corners slow
if {$level eq "lpa_top"} {
  set block_lefs [list $sram_views/lef/$sram.lef $dir/lpa_lane.lef]
  set block_libs [list slow $sram_views/lib/${sram}_TT_1p8V_25C.lib slow $dir/lpa_lane_ss_100C_1v60.lib]
}
read_kit_lefs $block_lefs
read_kit_timing $block_libs

# Netlist
proc link_netlist {} {
  link_design $::level
  set block [ord::get_db_block]
  set unlinked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getLib] eq "NULL"} {
      incr unlinked
    }
  }
  set ::linked [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]] $unlinked]
}

read_view $netlist read_verilog $netlist
if {![read_view $netlist link_netlist]} {
  finish
}
lassign $linked insts nets ports unlinked
set block [ord::get_db_block]
set supplies {}
foreach rail {VPWR VGND} {
  set net [$block findNet $rail]
  if {$net ne "NULL"} {
    lappend supplies "$rail [llength [$net getITerms]]"
  }
}
if {!$insts} {
  problem $netlist "no instances"
} elseif {$unlinked} {
  problem $netlist "$unlinked instances without a master"
} elseif {[string match *.pg.v $netlist] && [llength $supplies] != 2} {
  problem $netlist "supply nets missing, found: $supplies"
} else {
  passed $netlist "$insts instances, $nets nets, $ports ports[expr {[llength $supplies] ? ", supply pins [join $supplies {, }]" : ""}]"
}

# Parasitics, each on a newly linked netlist. Constant nets and drivers without loads need none.
proc bare_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [lrange [split $text \n] 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq "" || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] eq "input"} {
          lappend bare [get_full_name $pin]
          break
        }
      }
    }
  }
  return $bare
}

foreach spef $spefs {
  link_netlist
  if {[read_view $spef read_spef $spef]} {
    set bare [bare_drivers]
    if {[llength $bare]} {
      problem $spef "[llength $bare] driven nets without parasitics, such as [lrange $bare 0 4]"
    } else {
      passed $spef "every driven net of $netlist annotated"
    }
  }
}

# Mode constraints, each on a newly linked netlist, with the clocks propagated as after the tree. A file
# that sources or names another file fails unread, because the chip team gets this file alone.
# Two warnings are left out. The SRAM derate of 2.01 at the slow corner is deliberate. Capture mode holds
# the lanes' rst_n pins at 1, which their timing model cannot carry inside, so its arcs stay timed.
suppress_message STA 469
suppress_message STA 3793
set ::clock_tree_built 1
foreach sdc $sdcs {
  set outside [outside_files $sdc]
  if {[llength $outside]} {
    problem $sdc "another file is sourced or named, first at [lindex $outside 0] ([llength $outside] in all)"
    continue
  }
  link_netlist
  if {[read_view $sdc read_sdc $sdc]} {
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    if {![llength $clocks]} {
      problem $sdc "no clocks"
    } else {
      passed $sdc "clocks [join $clocks {, }]"
    }
  }
}
finish
