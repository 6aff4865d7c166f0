# Cells, pins and nets of release 1.3's final top, with each net's wiring layers, for the edit list
source flow/lpa_top/setup.tcl

read_kit_lefs $block_lefs
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out "I\t[$inst getName]\t[[$inst getMaster] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set mterm [$iterm getMTerm]
      puts $out "P\t[$inst getName]\t[$mterm getName]\t[$mterm getIoType]\t[$mterm getSigType]\t[$net getName]"
    }
  }
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict incr layers v:[$via getName]
      } else {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
  puts $out "N\t[$net getName]\t[$net getSigType]\t[$net isSpecial]\t[llength [$net getITerms]]\t[dict keys $layers]"
}
close $out
