# Scan flops: every kit flop has a twin with a scan mux (SCD, SCE) and the same other pins

proc scan_master {master} {
  set name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} $name -> prefix base drive]} {
    return ""
  }
  set scan_base [expr {[string index $base 0] eq "e" ? "se$base" : "s$base"}]
  foreach candidate [list $drive 1 2 4] {
    set scan [[ord::get_db] findMaster ${prefix}${scan_base}_$candidate]
    if {$scan ne "NULL"} {
      return $scan
    }
  }
  error "no scan version of $name"
}

# Swap each flop for its scan twin and hold it in place while scan_en is low. Until the chains are stitched,
# each scan input takes the flop's own output (or its D net where Q is unused).
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "no net $scan_enable"
  }
  set count 0
  foreach inst [$block getInsts] {
    set scan [scan_master [$inst getMaster]]
    if {$scan eq ""} {
      continue
    }
    # The twin has two more pins, which rules out swapMaster: the flop is rebuilt under its own name.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }

    [$inst findITerm SCE] connect $enable_net
    set hold_net [[$inst findITerm Q] getNet]
    if {$hold_net eq "NULL"} {
      set hold_net [[$inst findITerm D] getNet]
    }
    [$inst findITerm SCD] connect $hold_net
    incr count
  }
  puts "scan: $count flops swapped"
  return $count
}
