# Release 1.3.1: the edit list applied to release 1.3's final top
# Only pins change net. Nets that lose their wiring are those that the list marks rerouted; a tapped net keeps
# every wire and gains a branch in the held route. The patched DEF, its netlist and an estimate of the new
# paths' timing are written for the route and the proofs.
source flow/lpa_top/setup.tcl

set ::clock_tree_built 1
read_kit_lefs $block_lefs
read_kit_timing $block_libs
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

proc read_table {file} {
  set stream [open $file]
  set rows {}
  gets $stream
  while {[gets $stream line] >= 0} {
    if {$line ne ""} {
      lappend rows [split $line \t]
    }
  }
  close $stream
  return $rows
}

set cells_before [llength [$block getInsts]]
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set place_before([$inst getName]) [$inst getLocation]
}

# Roles of the touched nets
foreach row [read_table $::env(ECO_NETS)] {
  lassign $row name role
  set role_of($name) $role
}

# Pin moves
set moves 0
foreach row [read_table $::env(ECO_EDITS)] {
  lassign $row cell pin old new
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "edit: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit: no pin $cell/$pin"
  }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$current ne $old} {
    error "edit: $cell/$pin is on $current, not on $old"
  }
  if {$net ne "NULL"} {
    $iterm disconnect
  }
  set target [$block findNet $new]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $new]
    $target setSigType SIGNAL
  }
  $iterm connect $target
  incr moves
}

# Rerouted nets lose their wires; new nets have none
foreach name [array names role_of] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "edit: net $name is not in the design"
  }
  if {$role_of($name) eq "rerouted" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Cells, masters and places as they were
if {[llength [$block getInsts]] != $cells_before} {
  error "edit: the cell count changed"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $master_before($name) || [$inst getLocation] ne $place_before($name)} {
    error "edit: cell $name changed master or place"
  }
}
puts "edit: $moves pins moved, [array size role_of] nets touched, $cells_before cells as before"

write_def $::env(ECO_PATCHED_DEF)
write_verilog $::env(ECO_PATCHED_NETLIST)

# New paths before routing
# The estimate takes placement distances, so it only screens for a path far from its limits; the routed
# layout's extraction decides.
set_routing_layers -signal $routing_layers -clock $clock_layers
read_constraints
estimate_parasitics -placement
set new_pins {}
foreach row [read_table $::env(ECO_EDITS)] {
  lassign $row cell pin old new
  set inst [$block findInst $cell]
  set mterm [[$inst getMaster] findMTerm $pin]
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
    lappend new_pins "$cell/$pin"
  }
}
set report [open $::env(ECO_ESTIMATE) w]
foreach pin $new_pins {
  foreach scene {slow fast} delay {max min} {
    set path [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $scene]
    if {$path eq ""} {
      puts $report "$pin\t$scene\t$delay\tunconstrained"
    } else {
      puts $report "$pin\t$scene\t$delay\t[format %.3f [get_property [lindex $path 0] slack]]"
    }
  }
}
close $report
