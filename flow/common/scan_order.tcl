# Scan chains are stitched by location before the tree exists, so a hop
# from one flop's QN to the next SI often crosses from one clock gate's
# branch to another's, and each such hop whose capture clock comes later
# than its launch clock takes hold buffers. Behind the tree, each chain
# keeps its flops and its length but is walked again: leaf by leaf, and
# within a band of neighbouring leaves from the latest clock arrival at FF
# to the earliest, so that a hop between leaves never captures later than
# it launches. The caller sets ::scan_order_chains to the chain numbers.

# late rising clock arrival at a pin
proc scan_order_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {r (-?[0-9.]+|---):(-?[0-9.]+)} $text -> early late]} {
    error "scan order: no clock arrival at [get_full_name $pin]"
  }
  return $late
}

# The scan input that a net reaches through buffers and inverters, and the
# buffers and inverters on the way. Repair may have put these on a hop.
proc scan_order_follow {net} {
  set repeaters {}
  set pending [list $net]
  for {set depth 0} {$depth < 8 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list $iterm $repeaters]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend repeaters $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set pending [lmap net $next {expr {$net eq "NULL" ? [continue] : $net}}]
  }
  return [list "" {}]
}

# The port itself, or the input of the buffer or inverter on the way to it
# behind which nothing but the port is served. Repair may have shared the
# first buffers of that way with the flop's functional loads.
proc scan_order_sink {net port} {
  set target [$port getNet]
  set paths [list [list $net {}]]
  set found ""
  for {set depth 0} {$depth < 10 && $found eq ""} {incr depth} {
    set next {}
    foreach entry $paths {
      lassign $entry current steps
      if {$current eq $target} {
        set found $steps
        break
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [concat $steps [list $iterm]]]
          }
        }
      }
    }
    set paths $next
  }
  if {$found eq "" && $net ne $target} {
    return ""
  }
  foreach iterm [$target getITerms] {
    if {[$iterm isInputSignal]} {
      error "scan order: [$port getName] shares its net with other loads"
    }
  }
  set sink $port
  for {set index [expr {[llength $found] - 1}]} {$index >= 0} {incr index -1} {
    set iterm [lindex $found $index]
    set net [$iterm getNet]
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    set sink $iterm
    if {$loads > 1} {
      break
    }
  }
  return $sink
}

# flops of a chain, its head net, its tail load and the repeaters on its hops
proc scan_order_chain {block number} {
  lassign [scan_order_follow [[$block findBTerm "scan_in\[$number\]"] getNet]] scan_input repeaters
  if {$scan_input eq ""} {
    error "scan order: chain $number has no flops"
  }
  set head [$scan_input getNet]
  set flops {}
  set hop_repeaters {}
  while {$scan_input ne ""} {
    set inst [$scan_input getInst]
    lappend flops $inst
    set tail [[$inst findITerm QN] getNet]
    lassign [scan_order_follow $tail] scan_input repeaters
    if {$scan_input ne ""} {
      lappend hop_repeaters {*}$repeaters
    }
  }
  set sink [scan_order_sink $tail [$block findBTerm "scan_out\[$number\]"]]
  if {$sink eq ""} {
    error "scan order: chain $number does not end at scan_out\[$number\]"
  }
  return [list $flops $head $sink $hop_repeaters]
}

# walk of one chain: bands of neighbouring leaves, latest leaf first
proc scan_order_walk {flops corner band_size} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  # A leaf's place along the chain is the mean place of its flops in the
  # walk by location, so that the chain keeps to its own area.
  set place {}
  set index 0
  foreach inst $flops {
    dict set place [$inst getName] $index
    incr index
  }
  set ranked {}
  dict for {name members} $leaves {
    set sum 0
    foreach inst $members {
      incr sum [dict get $place [$inst getName]]
    }
    set clock_pin [get_pins "[get_full_name [get_cells [[lindex $members 0] getName]]]/CLK"]
    lappend ranked [list [expr {$sum / [llength $members]}] [scan_order_arrival $clock_pin $corner] $members]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set order {}
  for {set start 0} {$start < [llength $ranked]} {incr start $band_size} {
    set band [lrange $ranked $start [expr {$start + $band_size - 1}]]
    foreach leaf [lsort -real -decreasing -index 1 $band] {
      set inside {}
      foreach inst [lindex $leaf 2] {
        lassign [$inst getLocation] x y
        lappend inside [list [expr {$y / 270}] $x $inst]
      }
      foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $inside]] {
        lappend order [lindex $entry 2]
      }
    }
  }
  return $order
}

# A chain that ends on a synchronizer's first stage would time that flop's
# metastable output to scan_out, so such a flop trades places with the last
# flop before it that is not one.
proc scan_order_safe_end {chain} {
  set last [expr {[llength $chain] - 1}]
  if {![string match *sync_stage1_q* [[lindex $chain $last] getName]]} {
    return $chain
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1_q* [[lindex $chain $index] getName]]} {
      set swapped [lindex $chain $index]
      lset chain $index [lindex $chain $last]
      lset chain $last $swapped
      return $chain
    }
  }
  error "scan order: chain of synchronizer first stages only"
}

set block [ord::get_db_block]
set leaf_hops 0
foreach number $::scan_order_chains {
  lassign [scan_order_chain $block $number] flops head sink repeaters
  set order [scan_order_safe_end [scan_order_walk $flops fast 8]]

  set previous $head
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $sink disconnect
  $sink connect $previous

  # repeaters of the old hops, once they drive nothing
  foreach inst [lreverse $repeaters] {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
  }

  set hops 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[[[lindex $order $index] findITerm CLK] getNet] ne [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr hops
    }
  }
  incr leaf_hops $hops
  puts "scan order: chain $number holds [llength $order] flops, $hops hops between leaves"
}
puts "scan order: $leaf_hops hops between leaves"
