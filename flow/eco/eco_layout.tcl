# ECO on a copy of the routed base database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $::env(ECO_DIR)

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

source $::env(ECO_EDITS)

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]]
}

# start of the comparison
set start_place [dict create]
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    dict set start_place [$inst getName] [$inst getLocation]
  }
}

# scan chains: from each scan_in port through SI and QN to the scan_out
# port. Repair has put buffers, delay cells and inverter pairs on some
# chain nets, so the next SI pin or scan_out port is searched through those.
proc scan_successor {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  return $found
}

proc chain_next {net} {
  set front [list $net]
  set seen [dict create]
  set found {}
  for {set depth 0} {$depth < 64 && [llength $front] && [llength $found] == 0} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [scan_successor $net] {
        lappend found [list si $iterm]
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list end [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]
            && [string match scan_in* [[$iterm getMTerm] getName]]} {
          lappend found [list block $iterm]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# A chain that enters a partition first is the partition's, and is left out.
proc chain_lengths {block} {
  set lengths [dict create]
  for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set net [$port getNet]
    set count 0
    while 1 {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        error "eco: chain $chain has [llength $next] ways on from net [$net getName]"
      }
      lassign [lindex $next 0] kind target
      if {$kind eq "block" && $count == 0} {
        set count -1
        break
      }
      if {$kind eq "block"} {
        error "eco: chain $chain enters a partition after $count flops"
      }
      if {$kind eq "end"} {
        if {$target ne "scan_out\[$chain\]"} {
          error "eco: chain $chain ends at $target"
        }
        break
      }
      set net [[[$target getInst] findITerm QN] getNet]
      incr count
      if {$count > 100000} {
        error "eco: chain $chain loops"
      }
    }
    if {$count >= 0} {
      dict set lengths $chain $count
    }
  }
  return $lengths
}

set start_chains [chain_lengths $block]
puts "eco: [dict size $start_chains] scan chains, [tcl::mathop::+ {*}[dict values $start_chains]] flops at the start"

# Fillers go for the legalization of the new cells, and those that no new
# cell covers come back under their own names.
set fillers {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# references of the edit list
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc reference_net {ref} {
  global block
  lassign $ref kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net in the layout"
      }
      return $net
    }
    port {
      # an input port's own net feeds only its buffer, so the logic
      # takes the buffer's output
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    const {
      error "eco: a constant in a changed cone needs a tie cell, which this flow does not add"
    }
  }
  error "eco: unknown reference $ref"
}

proc connect {inst pin ref} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [reference_net $ref]
  $iterm connect $net
  touch $net
}

# new flip-flops, as the layout's scan flops
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master pins partner
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    error "eco: no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"] [escaped $name]]
  foreach {pin ref} $pins {
    if {$pin eq "CLK"} {
      set clock($inst) $ref
      set hint($inst) $partner
    } else {
      connect $inst $pin $ref
    }
  }
  lappend new_flops $inst
}

# new logic
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  foreach {pin ref} $pins {
    connect $inst $pin $ref
  }
  lappend new_cells $inst
}

# changed end points take the new logic
set dropped {}
foreach entry $eco_end_points {
  lassign $entry target ref
  lassign $target kind name pin
  if {$kind eq "port"} {
    # an output port is driven through its buffer
    set bterm [$block findBTerm $name]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "eco: output $name has no port buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name in the layout"
    }
    set iterm [$inst findITerm $pin]
  }
  set old [$iterm getNet]
  $iterm disconnect
  touch $old
  lappend dropped [$old getName]
  set net [reference_net $ref]
  $iterm connect $net
  touch $net
}

# cells left without a load, back through their inputs
set removed {}
while {[llength $dropped]} {
  set net [$block findNet [lindex $dropped 0]]
  set dropped [lrange $dropped 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isBlock] || [string match SDF* [$master getName]]
      || [string match ICG* [$master getName]]} {
    continue
  }
  set outputs_used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set outputs_used 1
    }
  }
  if {$outputs_used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend dropped [$input getName]
      touch $input
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# first places: the mean of the placed cells around each new cell, a few
# rounds so that cells between new cells find a place too
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner ne $inst && [$owner isPlaced]} {
        lappend points [$owner getLocation]
      }
    }
  }
  return $points
}

set unplaced [concat $new_flops $new_cells]
for {set round 0} {$round < 10 && [llength $unplaced]} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set points [neighbours $inst]
    if {[llength $points] == 0} {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# new flip-flops: the clock leaf and scan chain of the register whose data
# input shares most leaves with theirs (the analysis names it), else of the
# nearest flop of the same clock with a chain successor, and a place beside it
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list pin [$inst getName] [[$driver getMTerm] getName]]
  }
  return {}
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    lappend flops $inst
  }
}
set inserted [dict create]
foreach inst $new_flops {
  lassign $clock($inst) clock_word kind name pin
  set want [expr {$kind eq "port" ? [list port $name] : [list pin $name $pin]}]
  lassign [$inst getLocation] x y
  set ranked {}
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
  }
  set sibling "NULL"
  set first [$block findInst $hint($inst)]
  set ranked [lsort -integer -index 0 $ranked]
  if {$first ne "NULL"} {
    set ranked [linsert $ranked 0 [list 0 $first]]
  }
  foreach pair $ranked {
    set flop [lindex $pair 1]
    set clock_net [[$flop findITerm CLK] getNet]
    set out [[$flop findITerm QN] getNet]
    if {$clock_net ne "NULL" && [clock_root $clock_net] eq $want && $out ne "NULL"
        && [llength [scan_successor $out]] == 1} {
      set sibling $flop
      break
    }
  }
  if {$sibling eq "NULL"} {
    foreach pair [lrange [lsort -integer -index 0 $ranked] 0 4] {
      set flop [lindex $pair 1]
      puts "eco: near [$flop getName]: clock [clock_root [[$flop findITerm CLK] getNet]],\
        [llength [scan_successor [[$flop findITerm QN] getNet]]] SI loads"
    }
    error "eco: no flop of clock $want near [$inst getName] at $x $y"
  }
  set leaf [[$sibling findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
  set chain_net [[$sibling findITerm QN] getNet]
  set successor [lindex [scan_successor $chain_net] 0]
  $successor disconnect
  [$inst findITerm SI] connect $chain_net
  $successor connect [[$inst findITerm QN] getNet]
  foreach net [list $leaf [[$inst findITerm SE] getNet] $chain_net [[$inst findITerm QN] getNet]] {
    touch $net
  }
  $inst setLocation {*}[$sibling getLocation]
  puts "eco: [$inst getName] on clock leaf [$leaf getName], scan after [$sibling getName]"
  dict set inserted [$inst getName] [$sibling getName]
}

global_connect

# legal places for the new cells alone
set new_names [dict create]
foreach inst [concat $new_flops $new_cells] {
  dict set new_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set covered {}
foreach inst [concat $new_flops $new_cells] {
  set box [$inst getBBox]
  lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master location orient
  set cell [$db findMaster $master]
  lassign $location x y
  set x_end [expr {$x + [$cell getWidth]}]
  set y_end [expr {$y + [$cell getHeight]}]
  set free 1
  foreach box $covered {
    lassign $box left bottom right top
    if {$x < $right && $x_end > $left && $y < $top && $y_end > $bottom} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: $restored of [llength $fillers] fillers restored"

# cells moved against the start, whose nets are routed again too
proc moved_cells {} {
  global block start_place
  set moved {}
  dict for {name location} $start_place {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $location} {
      lappend moved $name
    }
  }
  return $moved
}

foreach name [moved_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    touch [$iterm getNet]
  }
}

dict for {name net} $touched {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 \
  {*}[expr {[env_var_exists_and_non_empty OR_SEED] ? [list -or_seed $::env(OR_SEED)] : {}}]

# Timing is judged on extracted wires, where the base met it, so repair
# runs only where the edit has broken a path or a limit.
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
set worst {}
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  lappend worst [get_property $path slack]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/eco_electrical.rpt
set limits_broken [file size $eco_dir/eco_electrical.rpt]
puts "eco: routed edit, worst setup [lindex $worst 0], hold [lindex $worst 1], limits report $limits_broken bytes"
if {[lindex $worst 0] < 0 || [lindex $worst 1] < 0 || $limits_broken} {
  repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)]
}

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# chains after the edit
set chains [chain_lengths $block]
set log [open $eco_dir/scan_stitch.log w]
dict for {chain count} $chains {
  puts $log "scan stitch: chain $chain holds $count flops"
}
close $log
set grown [expr {[tcl::mathop::+ {*}[dict values $chains]] - [tcl::mathop::+ {*}[dict values $start_chains]]}]
if {$grown != [llength $new_flops]} {
  error "eco: chains grew by $grown flops for [llength $new_flops] new flops"
}

# instances added, moved and removed against the start
set moved [moved_cells]
set added {}
foreach inst [$block getInsts] {
  if {![is_filler $inst] && ![dict exists $start_place [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set report [open $eco_dir/eco_instances.rpt w]
puts $report "start: $::env(ECO_START)"
puts $report "added: [llength $added]"
puts $report "moved: [llength $moved]"
puts $report "removed: [llength $removed]"
puts $report "added and moved: [expr {[llength $added] + [llength $moved]}]"
puts $report "nets routed again: [dict size $touched]"
foreach {label names} [list added $added moved $moved removed $removed] {
  foreach name $names {
    puts $report "$label $name"
  }
}
dict for {flop sibling} $inserted {
  puts $report "scan $flop after $sibling"
}
close $report
if {[llength $added] + [llength $moved] > $::env(ECO_LIMIT)} {
  error "eco: [llength $added] cells added and [llength $moved] moved, over $::env(ECO_LIMIT)"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
