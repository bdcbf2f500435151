# hold buffers of a routed level, counted by the kind of path they serve
# Repair names its hold cells hold*. Each is followed back through other hold
# cells, buffers and inverters to the cell that launches the path, and
# forward to the pins that it serves.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[hold_cell $inst] || ([regexp {^(INV|BUF|HB)} $master] && ![string match SDF* $master])}]
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc first_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# where the path starts
proc launch_of {inst} {
  set current $inst
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [[[first_input $current] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port ""]
    }
    set source [$driver getInst]
    if {[passes_through $source]} {
      set current $source
      continue
    }
    set master [[$source getMaster] getName]
    if {[string match SDF* $master]} {
      return [list register $source]
    }
    if {[[$source getMaster] isBlock]} {
      return [list macro $source]
    }
    return [list logic $source]
  }
  error "hold report: no start behind [$inst getName]"
}

# what the path serves
proc loads_of {inst launch} {
  set kinds {}
  set pending [list $inst]
  set seen {}
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [first_output $current]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[passes_through $load]} {
        if {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend pending $load
        }
        continue
      }
      set master [[$load getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        if {$launch ne "" && [[$launch findITerm CLK] getNet] eq [[$load findITerm CLK] getNet]} {
          lappend kinds "scan input, same clock leaf"
        } else {
          lappend kinds "scan input, other clock leaf"
        }
      } elseif {[string match SDF* $master]} {
        lappend kinds "register data input"
      } elseif {[[$load getMaster] isBlock]} {
        lappend kinds "SRAM or partition input"
      } else {
        lappend kinds "logic"
      }
    }
  }
  return [lsort -unique $kinds]
}

set classes {}
set masters {}
set total 0
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} {
    continue
  }
  incr total
  dict incr masters [[$inst getMaster] getName]
  lassign [launch_of $inst] kind source
  set launch [expr {$kind eq "register" ? $source : ""}]
  dict incr classes "from $kind to [join [loads_of $inst $launch] { and }]"
}

set report [open $::env(HOLD_REPORT) w]
puts $report "hold cells: $total"
set rows {}
dict for {name count} $classes {
  lappend rows [list $count $name]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts $report [format "%7d  %s" {*}$row]
}
puts $report "cells:"
dict for {name count} $masters {
  puts $report [format "%7d  %s" $count $name]
}
close $report
