# Hold buffers by path class

# Every buffer that timing repair named hold* is followed forward to the pins
# it delays and back to what launches the path. A path into a scan input from
# a flop is a scan hop; from or to a port is a port path; into or out of a
# block (bank, memory, slice) is a macro path; the rest run register to
# register. Reads the database in HOLD_REPORT_DB and prints one line a class.

read_db $::env(HOLD_REPORT_DB)
set block [ord::get_db_block]

proc hold_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc hold_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Launch side, walking back through buffers
proc hold_source {net} {
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [hold_driver $net]
    if {$driver eq ""} {
      return port
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return macro
    }
    if {![hold_is_buffer $inst]} {
      return [expr {[[$inst getMaster] isSequential] ? "register" : "logic"}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Capture side, walking forward through buffers
proc hold_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      lappend sinks port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend sinks macro
      } elseif {[hold_is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks scan
      } else {
        lappend sinks data
      }
    }
  }
  return $sinks
}

set counts [dict create "scan hop" 0 port 0 macro 0 "register to register" 0]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![hold_is_buffer $inst]} {
    continue
  }
  incr total
  set source [hold_source [[$inst findITerm A] getNet]]
  set sinks [hold_sinks [[$inst findITerm Y] getNet]]
  if {$source eq "port" || "port" in $sinks} {
    set class port
  } elseif {$source eq "macro" || "macro" in $sinks} {
    set class macro
  } elseif {"scan" in $sinks && "data" ni $sinks} {
    set class "scan hop"
  } else {
    set class "register to register"
  }
  dict incr counts $class
}
foreach class [dict keys $counts] {
  puts [format "hold buffers, %-20s %6d" $class [dict get $counts $class]]
}
puts [format "hold buffers, %-20s %6d" total $total]
