# sky130_fd_sc_hd views, corners and wire parasitics

set kit_cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set kit_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# Corners
array set corner_lib {
  slow    ss_100C_1v60
  typical tt_025C_1v80
  fast    ff_n40C_1v95
}
array set corner_rules {
  slow    max
  typical nom
  fast    min
}

set flow_corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set flow_corners $::env(FLOW_CORNERS)
}

# The npc shapes of these cells stand at other heights than those of the cells around them, and where two
# such shapes meet the kit's npc.2 rule breaks (conb_1 beside o21ai_0, and2_0 beside o21ai_0 or a decap). Each
# keeps a free site on either side at every legalization.
set npc_masters {
  sky130_fd_sc_hd__conb_1
  sky130_fd_sc_hd__and2_0
  sky130_fd_sc_hd__or2_0
  sky130_fd_sc_hd__o21ai_0
  sky130_fd_sc_hd__o311ai_0
  sky130_fd_sc_hd__a21boi_0
  sky130_fd_sc_hd__a2111oi_0
}

set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Cells the flow may not add
set dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

proc read_kit_lefs {block_lefs} {
  read_lef $::kit_cells/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $::kit_cells/lef/sky130_fd_sc_hd.lef
  read_lef $::kit_cells/lef/sky130_ef_sc_hd.lef
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# Block views are given per corner, as {corner file corner file ...}.
proc read_kit_timing {block_libs} {
  define_corners {*}$::flow_corners
  foreach corner $::flow_corners {
    read_liberty -corner $corner $::kit_cells/lib/sky130_fd_sc_hd__$::corner_lib($corner).lib
    foreach {block_corner lib} $block_libs {
      if {$block_corner eq $corner} {
        read_liberty -corner $corner $lib
      }
    }
  }
  set_dont_use $::dont_use
}

# Layer RC from the kit's extraction rules. Each metal takes the OVER 0 table (over substrate) at twice the
# minimum spacing, with a neighbour on either side; vias take the technology LEF's resistance per cut.
proc set_calibre_rc {} {
  set metals {}
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    switch [$layer getType] {
      ROUTING { lappend metals [$layer getName] }
      CUT     { lappend cuts $layer }
    }
  }

  foreach corner $::flow_corners {
    set stream [open $::kit_rules/rules.openrcx.sky130A.$::corner_rules($corner).calibre]
    set lines [split [read $stream] \n]
    close $stream

    for {set i 0} {$i < [llength $lines]} {incr i} {
      if {![regexp {^Metal (\d+) OVER 0$} [lindex $lines $i] -> index]} {
        continue
      }
      lassign [lindex $lines [expr {$i + 3}]] spacing coupling ground resistance
      set_layer_rc -corner $corner -layer [lindex $metals [expr {$index - 1}]] \
        -capacitance [expr {$ground + 2 * $coupling}] -resistance $resistance
    }

    foreach cut $cuts {
      if {[$cut getResistance] > 0} {
        set_layer_rc -corner $corner -via [$cut getName] -resistance [expr {[$cut getResistance] / 1000.0}]
      }
    }

    set_wire_rc -corner $corner -signal -layer met2
    set_wire_rc -corner $corner -clock -layer met4
  }
}

# Parasitics of a routed layout at one corner
# The router's own extraction reads long met3 and met4 wires 10 to 20% lighter than OpenRCX does with the same
# rules, and so put the top's clock trunks and macro taps up to 0.35 ns early at ss against sign-off, which
# runs OpenRCX. Routed layouts are therefore extracted by OpenRCX, in an OpenROAD session of their own that
# reads the DEF with the flow's LEFs. The technology LEF gives each cut its resistance, as sign-off does.
proc extract_routed {def corner spef block_lefs} {
  set base [file rootname $spef]
  set stream [open $base.tcl w]
  foreach lef [list $::kit_cells/techlef/sky130_fd_sc_hd__nom.tlef $::kit_cells/lef/sky130_fd_sc_hd.lef \
                 $::kit_cells/lef/sky130_ef_sc_hd.lef {*}$block_lefs] {
    puts $stream [list read_lef $lef]
  }
  puts $stream [list read_def $def]
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream [list extract_parasitics -ext_model_file $::kit_rules/rules.openrcx.sky130A.$::corner_rules($corner).calibre]
  puts $stream [list write_spef $spef]
  close $stream

  file delete $spef
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $base.tcl >& $base.log}] || ![file exists $spef]} {
    error "extraction of $def at $corner failed, see $base.log"
  }
}

proc site_size {} {
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::site]
    if {$found ne "NULL"} {
      return [list [ord::dbu_to_microns [$found getWidth]] [ord::dbu_to_microns [$found getHeight]]]
    }
  }
  error "no site $::site"
}
