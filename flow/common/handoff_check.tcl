# Exit 0 when the hand-off SDC reads against the netlist and its parasitics
# with every name found, 1 when a name matches nothing or the SDC needs
# another file, 2 when the session cannot run.
proc fail {code message} {
  puts "handoff check: $message"
  exit $code
}

foreach name {HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_TOP HANDOFF_SPEF HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail 2 "$name is not set"
  }
}
set sdc $::env(HANDOFF_SDC)
foreach file [list {*}$::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $sdc] {
  if {![file readable $file]} {
    fail 2 "missing input $file"
  }
}

# A hand-off SDC must stand alone, so it may source nothing.
set stream [open $sdc]
set index 0
foreach line [split [read $stream] "\n"] {
  incr index
  if {[regexp {^\s*source\s} $line]} {
    fail 1 "$sdc line $index sources another file: $line"
  }
}
close $stream

# netlist and parasitics
if {[catch {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  read_spef $::env(HANDOFF_SPEF)
} message]} {
  fail 2 "cannot read the design: $message"
}

# Every object query of the SDC is watched, and each of its patterns must
# match on its own, since a list with one good name hides a bad one. The
# original command runs through eval, because the timer's warnings read the
# calling command back as a list, and {*} in it is none.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::handoff_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [eval [linsert $args 0 ::handoff_COMMAND]]
    set flags {}
    set patterns {}
    set of_objects 0
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -hsc -of_objects}} {
        if {$word eq "-of_objects"} {
          set of_objects 1
        }
        lappend flags $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" in $flags} {
      return $found
    }
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    } elseif {!$of_objects} {
      foreach pattern $patterns {
        if {![llength [eval [linsert [concat $flags [list $pattern]] 0 ::handoff_COMMAND]]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return $found
  }]
}

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  fail 1 "$sdc does not read: $message"
}
set warnings [regexp -all -line {^(Warning|Error)} $log]
foreach query $::unmatched {
  puts "matches nothing: $query"
}
if {$warnings || [llength $::unmatched]} {
  fail 1 "$sdc: $warnings warnings, [llength $::unmatched] queries that match nothing"
}

# worst slacks, for the record
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "handoff check: %s reads clean; worst setup %.1f ps, hold %.1f ps" [file tail $sdc] \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
exit 0
