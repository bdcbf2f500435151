# partition clock latency
# Each partition builds its tree to a fixed insertion delay, which its timing
# view states as max_clock_tree_path on clk. The top drives the partition clk
# pin early by that delay, so that the partition registers and the channel
# registers see the same arrival.

# {corner {slews latencies}} for each view of the partition that the
# session reads: the rising max_clock_tree_path table of clk
proc partition_latencies {} {
  set found {}
  foreach variable {ADDITIONAL_LIBS SLOW_LIB_FILES FAST_LIB_FILES} {
    if {![info exists ::env($variable)]} {
      continue
    }
    foreach lib $::env($variable) {
      if {![regexp {rimd_corr_(\w+)\.lib$} [file tail $lib] -> view]} {
        continue
      }
      set source [open $lib]
      set text [read $source]
      close $source
      if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w*)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text -> template values]} {
        error "clock plan: $lib states no max_clock_tree_path on clk"
      }
      set slews {0}
      if {$template ne "scalar"} {
        set pattern [format {lu_table_template\s*\(\s*%s\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"} $template]
        if {![regexp $pattern $text -> index]} {
          error "clock plan: $lib has no template $template"
        }
        set slews [split [string map {" " ""} $index] ,]
      }
      dict set found [dict get {ss slow ff fast tt typical} $view] [list $slews [split [string map {" " ""} $values] ,]]
    }
  }
  if {![dict size $found]} {
    error "clock plan: no rimd_corr view among the libraries"
  }
  return $found
}

# latency of a view's table at a clock slew, interpolated
proc partition_latency {corner slew} {
  lassign [dict get [partition_latencies] $corner] slews values
  if {[llength $slews] == 1 || $slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $slews]} {incr index} {
    set high [lindex $slews $index]
    if {$slew <= $high || $index == [llength $slews] - 1} {
      set low [lindex $slews $index-1]
      set share [expr {($slew - $low) / double($high - $low)}]
      return [expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}]
    }
  }
}

proc partition_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rimd_corr"} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Clock arrival at a pin, midway between early and late, as the port
# budgets count it.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock plan: no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc channel_arrival {index corner} {
  set times {}
  foreach pin [get_pins -hierarchical "g_part\\\[$index\\\].u_channel.*/CLK"] {
    lappend times [clock_arrival $pin $corner]
  }
  if {![llength $times]} {
    error "clock plan: partition $index has no channel registers"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# {partition {corner {pin channel latency}}}, in ps
proc clock_plan {} {
  set corners [lmap scene [sta::scenes] {$scene name}]
  set plan {}
  set index 0
  foreach name [partition_names] {
    set pin [get_pins $name/clk]
    set slew [get_property $pin slew_max_rise]
    foreach corner [dict keys [partition_latencies]] {
      if {$corner ni $corners} {
        continue
      }
      dict set plan $name $corner [list [clock_arrival $pin $corner] [channel_arrival $index $corner] \
        [partition_latency $corner $slew]]
    }
    incr index
  }
  return $plan
}

proc report_clock_plan {} {
  set report [open $::env(REPORTS_DIR)/clock_plan.rpt w]
  puts $report "partition          corner     pin  channel  latency   error  (ps)"
  dict for {name corners} [clock_plan] {
    dict for {corner figures} $corners {
      lassign $figures pin channel latency
      set line [format "%-17s  %-6s  %6.1f  %7.1f  %7.1f  %6.1f" $name $corner $pin $channel $latency \
        [expr {$pin + $latency - $channel}]]
      puts $report $line
      puts "clock plan: $line"
    }
  }
  close $report
}

# The tree balances each partition pin by the view's insertion delay, but
# coarsely, and the partition pins stand far from the middle of the tree.
# A pin that arrives late at SS is fed from higher up the tree through a
# chain of its own. A pin that arrives early gets buffers in front of it,
# one at a time, until it is within the tolerance of its target.
proc partition_error {index pin} {
  set latency [partition_latency slow [get_property $pin slew_max_rise]]
  return [expr {[clock_arrival $pin slow] + $latency - [channel_arrival $index slow]}]
}

# the output net gets a name of its own: a net named like an instance loses
# its wiring in some timing tools
proc new_buffer {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A chain of repeaters from a level's driver to the pin, at most 100 um
# apart, so that no wire of the feed is long and the feed loads none of the
# tree's own nets.
proc partition_feed {block iterm level from_x from_y pin_x pin_y index} {
  set dbu [$block getDbUnitsPerMicron]
  set distance [expr {(abs($pin_x - $from_x) + abs($pin_y - $from_y)) / double($dbu)}]
  set count [expr {max(2, int(ceil($distance / 100.0)))}]
  set chain {}
  set net $level
  for {set step 0} {$step < $count} {incr step} {
    set share [expr {$count == 1 ? 1.0 : double($step) / ($count - 1)}]
    set x [expr {round($from_x + $share * ($pin_x - $from_x))}]
    set y [expr {round($from_y + $share * ($pin_y - $from_y))}]
    set master [expr {$step == $count - 1 ? "BUFx8_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}]
    set buffer [new_buffer $block $master "clock_plan_feed_${index}_$step" $x $y]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
    lappend chain $buffer
  }
  $iterm disconnect
  $iterm connect $net
  return $chain
}

proc partition_unfeed {iterm leaf chain} {
  if {![llength $chain]} {
    return
  }
  $iterm disconnect
  $iterm connect $leaf
  foreach inst $chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc adjust_partition_clocks {{tolerance 8.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach name [partition_names] {
    set pin [get_pins $name/clk]
    set iterm [[$block findInst $name] findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_y [expr {$pin_y + 3 * $dbu}]

    # Up to six levels are tried, the clock port's net the last. The first
    # that brings the pin within the tolerance or earlier is kept, or else
    # the one nearest its target.
    set leaf [$iterm getNet]
    set level $leaf
    set best [list 0 [partition_error $index $pin] {}]
    set chain {}
    set moved 0
    while {[lindex $best 1] > $tolerance && $moved < 6} {
      set driver [$level getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set level [$input getNet]
      lassign [[$driver getInst] getLocation] driver_x driver_y
      partition_unfeed $iterm $leaf $chain
      set chain [partition_feed $block $iterm $level $driver_x $driver_y $pin_x $pin_y $index]
      estimate_parasitics -placement
      incr moved
      set error [partition_error $index $pin]
      if {abs($error) < abs([lindex $best 1]) || ([lindex $best 1] > $tolerance && $error < -$tolerance)} {
        set best [list $moved $error [list $level $driver_x $driver_y]]
      }
    }
    lassign $best moved error choice
    partition_unfeed $iterm $leaf $chain
    if {$moved > 0} {
      lassign $choice level driver_x driver_y
      partition_feed $block $iterm $level $driver_x $driver_y $pin_x $pin_y $index
      # a leaf buffer left without loads goes
      if {[llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0} {
        set leaf_driver [$leaf getFirstOutput]
        if {$leaf_driver ne "NULL"} {
          odb::dbInst_destroy [$leaf_driver getInst]
        }
        odb::dbNet_destroy $leaf
      }
    }
    estimate_parasitics -placement

    set added 0
    while {[partition_error $index $pin] < -$tolerance && $added < 40} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name clock_plan_delay -net_name clock_plan_delay
      estimate_parasitics -placement
      incr added
    }

    set error [partition_error $index $pin]
    if {abs($error) > $tolerance} {
      utl::warn FLW 901 [format "clock plan: %s/clk arrives %.1f ps off its target" $name $error]
    }
    puts [format "clock plan: %s/clk fed %d levels up, %d delay buffers, %.1f ps from its target at SS" \
      $name $moved $added $error]
    incr index
  }
}

set latencies {}
foreach corner [dict keys [partition_latencies]] {
  lappend latencies [format "%.1f ps at %s" [partition_latency $corner 30] $corner]
}
puts "clock plan: partition clk pins to be driven ahead of the channel registers by [join $latencies {, }] (30 ps slew)"
