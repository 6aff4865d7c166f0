# Read-back of hand-off views: messages between the begin and end lines of a view count against it

set problems 0

proc problem {view text} {
  puts "FAIL $view: $text"
  incr ::problems
}

proc passed {view text} {
  puts "READ $view: $text"
}

proc read_view {view args} {
  puts "HANDOFF begin $view"
  flush stdout
  set status [catch {uplevel #0 $args} message]
  flush stdout
  puts "HANDOFF end $view"
  flush stdout
  if {$status} {
    problem $view $message
  }
  return [expr {!$status}]
}

# Lines of a constraint file that source another file or name one, such as a library's installed path
proc outside_files {sdc} {
  set stream [open $sdc]
  set found {}
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^\s*#} $line]} {
      continue
    }
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    set named 0
    foreach word [split $line " \t\[\]\{\}\"\;"] {
      if {[regexp {^(/\w|~\w*/|\.\.?/|\$(::)?env\()} $word]
          || [regexp {\.(tcl|sdc|lib|db|v|sv|spef|lef|def|gds|odb|py|json|toml|txt|csv)$} $word]} {
        set named 1
      }
    }
    if {$command in {source read_sdc include load open exec package glob} || $named} {
      lappend found "line $number: [string trim $line]"
    }
  }
  close $stream
  return $found
}

proc finish {} {
  if {$::problems} {
    exit 1
  }
}

# Port declarations of a module in a netlist, as {direction name msb lsb} with empty msb and lsb for a bit
proc netlist_ports {netlist module} {
  set stream [open $netlist]
  set inside 0
  set ports {}
  while {[gets $stream line] >= 0} {
    if {[regexp "^module $module\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*endmodule} $line]} {
      break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line \
                -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    }
  }
  close $stream
  return $ports
}

# The same as {direction bit} pairs
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction name msb lsb
    if {$msb eq ""} {
      lappend bits $direction $name
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend bits $direction "$name\[$bit\]"
    }
  }
  return $bits
}
