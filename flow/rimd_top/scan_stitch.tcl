set block [ord::get_db_block]
set first_chain $::env(SCAN_FIRST_CHAIN)
set clk_chains $::env(SCAN_CLK_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)
set hclk_chain [expr {$first_chain + $clk_chains}]

# clock domain of each scan flop
# Walk from each clock port through buffers, inverters and clock gates. The
# partitions' own chains pass through them and are not touched here.
proc domain_flops {block port} {
  set flops {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

set clk_flops [domain_flops $block clk]
set hclk_flops [domain_flops $block hclk]
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
if {[llength $clk_flops] + [llength $hclk_flops] != $scan_total} {
  error "scan stitch: [llength $clk_flops] clk and [llength $hclk_flops] hclk flops of $scan_total scan flops"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# walk order
# Bands of ten rows, alternating direction in each, so that a chain runs
# through neighbouring flops.
proc walk_order {flops} {
  set band_height [expr {10 * 270}]
  set ordered {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend ordered [list $band $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
  return [lmap entry $ordered {lindex $entry 2}]
}

# A chain that ends on a synchronizer's first stage would time that flop's
# metastable output to scan_out, so such a flop trades places with the last
# flop before it that is not one.
proc safe_end {chain} {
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
  error "scan stitch: chain of synchronizer first stages only"
}

proc stitch {block number flops} {
  set previous [port_net $block "scan_in\[$number\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The RTL ties the top's scan outputs low. The tie cell goes once no
  # port is left on it.
  set bterm [$block findBTerm "scan_out\[$number\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set tie ""
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          set tie [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        if {$tie ne ""} {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $previous
}

# clk chains
# Columns of equal count from west to east, one chain each.
set clk_flops [lsort -integer -index 0 [lmap inst $clk_flops {list {*}[$inst getLocation] $inst}]]
set length [expr {([llength $clk_flops] + $clk_chains - 1) / $clk_chains}]
set chains {}
for {set index 0} {$index < $clk_chains} {incr index} {
  set column [lrange $clk_flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
  lappend chains [expr {$first_chain + $index}] [safe_end [walk_order [lmap entry $column {lindex $entry 2}]]]
}

# hclk chain
lappend chains $hclk_chain [safe_end [walk_order $hclk_flops]]

foreach {number flops} $chains {
  if {[llength $flops] > $limit} {
    error "scan stitch: chain $number needs [llength $flops] flops, over $limit"
  }
  stitch $block $number $flops
  puts "scan stitch: chain $number holds [llength $flops] flops"
}
