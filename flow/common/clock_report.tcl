# clock trees of a routed level, one corner a session
# For each clock sink (register, clock gate, SRAM and partition clock pin)
# the tree is walked back to its port. The report gives the latency to each
# kind of sink (minimum, mean, maximum), the number of levels from the port
# to a sink and what they are, the clock nets' wire by layer, and the
# latest sink's path stage by stage, split into cell and wire delay.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[string match 4_* $::env(CLOCK_DB)]} {
  estimate_parasitics -placement
} elseif {[string match 5_1_* $::env(CLOCK_DB)]} {
  read_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
} else {
  set_extraction_rules_file $::env(RCX_RULES)
  extract_parasitics -for_timing
}

set corner [dict get {slow SS fast FF} $::env(CORNERS)]
set out [open $::env(CLOCK_REPORT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# late rising arrival at a pin, in ps
proc arrival {pin_name} {
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin_name]]
  if {![regexp {\((\w+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    error "clock report: no rising clock arrival at $pin_name"
  }
  return [list $clock $late]
}

proc port_arrival {port_name} {
  with_output_to_variable text [list report_arrival -digits 3 [get_ports $port_name]]
  if {![regexp {\((\w+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return 0.0
  }
  return $late
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# kind of a tree stage by its cell
proc stage_kind {master} {
  if {[string match ICG* $master]} { return gate }
  if {[string match INV* $master]} { return inverter }
  if {[regexp {^(BUF|HB)} $master]} { return buffer }
  return logic
}

# kind of a sink by its cell
proc sink_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {[string match fake* $name]} { return sram }
    return partition
  }
  if {[string match ICG* $name]} { return gate }
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} { return register }
  if {[string match DLL* $name] || [string match DHL* $name]} { return latch }
  return other
}

# the tree from each clock port down, breadth first: every net with the
# stage that drives it, and every sink pin
set sinks {}
set stages {}
set clock_nets {}
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend roots [list [get_full_name $clock] [$bterm getNet]]
    }
  }
}
if {![llength $roots]} {
  error "clock report: no clock port"
}
foreach root $roots {
  lassign $root clock net
  set pending [list [list $net {}]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parents
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] $clock
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set kind [sink_kind $inst]
      if {[stage_kind $master] in {buffer inverter}} {
        set kind stage
      }
      if {$kind in {register latch sram partition other}} {
        dict set sinks [iterm_name $iterm] [list $clock $kind $parents]
        continue
      }
      if {$kind eq "gate"} {
        # a clock gate is a sink for its own latency and a stage for the
        # registers behind it
        dict set sinks [iterm_name $iterm] [list $clock gate $parents]
      } elseif {[stage_kind $master] eq "logic"} {
        dict set sinks [iterm_name $iterm] [list $clock other $parents]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [concat $parents [list [list [iterm_name $iterm] [iterm_name $output] $master]]]]
        }
      }
    }
  }
}
puts "clock report: [dict size $sinks] sinks on [dict size $clock_nets] nets"

# latency by clock and kind of sink
set latency {}
set latest {}
set depths {}
set compositions {}
dict for {name record} $sinks {
  lassign $record clock kind parents
  lassign [arrival $name] - time
  dict lappend latency "$clock $kind" $time
  if {$kind in {register sram partition}} {
    if {![dict exists $latest $clock] || $time > [lindex [dict get $latest $clock] 1]} {
      dict set latest $clock [list $name $time $parents]
    }
    set depth [llength $parents]
    dict incr depths "$clock $kind $depth"
    set counts {}
    foreach stage $parents {
      dict incr counts [stage_kind [lindex $stage 2]]
    }
    set text [join [lmap key {buffer inverter gate logic} {
      expr {[dict exists $counts $key] ? "[dict get $counts $key] $key" : [continue]}}] ", "]
    dict incr compositions "$clock $kind: $text"
  }
}

puts $out "Clock trees at $corner, from [file tail $::env(CLOCK_DB)]"
puts $out ""
puts $out "latency from the clock port (ps)"
puts $out [format "%-6s %-10s %7s %8s %8s %8s" clock sink count min mean max]
foreach key [lsort [dict keys $latency]] {
  set times [dict get $latency $key]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  puts $out [format "%-6s %-10s %7d %8.1f %8.1f %8.1f" {*}$key [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

puts $out ""
puts $out "levels from the port to a register, SRAM or partition pin (count of sinks)"
foreach key [lsort -dictionary [dict keys $depths]] {
  puts $out [format "  %-28s %7d" $key [dict get $depths $key]]
}
puts $out ""
puts $out "what the levels are (count of sinks)"
foreach key [lsort [dict keys $compositions]] {
  puts $out [format "  %-60s %7d" $key [dict get $compositions $key]]
}

# clock wire by layer, from the routed shapes
set layers {}
set total 0.0
set shape [odb::dbShape]
dict for {name clock} $clock_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set length [expr {[$shape getLength] / double($dbu)}]
    dict set layers [[$shape getTechLayer] getName] \
      [expr {([dict exists $layers [[$shape getTechLayer] getName]] ? [dict get $layers [[$shape getTechLayer] getName]] : 0.0) + $length}]
    set total [expr {$total + $length}]
  }
}
puts $out ""
puts $out [format "clock wire: %.0f um on %d nets" $total [dict size $clock_nets]]
foreach layer [lsort [dict keys $layers]] {
  puts $out [format "  %-4s %9.0f um %5.1f%%" $layer [dict get $layers $layer] [expr {100.0 * [dict get $layers $layer] / $total}]]
}

# the latest sink's path, stage by stage
dict for {clock record} $latest {
  lassign $record name time parents
  puts $out ""
  puts $out [format "latest sink of %s: %s at %.1f ps" $clock $name $time]
  puts $out [format "  %-58s %-22s %8s %8s %8s" stage cell wire cell arrival]
  set previous [port_arrival $clock]
  set wire_total 0.0
  set cell_total 0.0
  set kinds {}
  foreach stage $parents {
    lassign $stage input output master
    lassign [arrival $input] - at_input
    lassign [arrival $output] - at_output
    set wire [expr {$at_input - $previous}]
    set cell [expr {$at_output - $at_input}]
    set wire_total [expr {$wire_total + $wire}]
    set cell_total [expr {$cell_total + $cell}]
    dict set kinds [stage_kind $master] [expr {([dict exists $kinds [stage_kind $master]] ? [dict get $kinds [stage_kind $master]] : 0.0) + $cell}]
    set inst [[ord::get_db_block] findInst [lindex [split $input /] 0]]
    lassign [$inst getLocation] x y
    puts $out [format "  %-58s %-22s %8.1f %8.1f %8.1f  (%.0f, %.0f)" $output $master $wire $cell $at_output \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set previous $at_output
  }
  set wire [expr {$time - $previous}]
  set wire_total [expr {$wire_total + $wire}]
  puts $out [format "  %-58s %-22s %8.1f %8s %8.1f" $name sink $wire "" $time]
  puts $out [format "  wire %.1f ps, cells %.1f ps (%s)" $wire_total $cell_total \
    [join [lmap {kind value} $kinds {format "%s %.1f" $kind $value}] ", "]]
}
close $out
puts "clock report: written $::env(CLOCK_REPORT)"
