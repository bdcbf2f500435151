set block [ord::get_db_block]

# register tree leaves of a clock
# Walk from the clock port through the tree's buffers and stop at the clock
# gates, so that only nets of the free-running branch are candidates.
proc register_leaves {block clock} {
  set leaves {}
  set pending [list [[$block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match SDFH* $master]} {
        incr flops
      }
    }
    if {$flops > 0 && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  if {[llength $leaves] == 0} {
    error "sram clocks: the $clock tree has no register leaves"
  }
  return $leaves
}

# the tree as built, for a restart of the steps below
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# constraints behind the tree
# The port delays count from the registers' mean clock arrival, which the
# SDC takes from the built tree. scan_en and test_mode are left free, unlike
# in either sign-off mode, so that repair also sees the shift paths into the
# scan inputs. Both are static in each mode, so paths from them are false.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins
# Each pin gets a buffer of its own on the register tree of its clock, up
# from the nearest register leaf, so that it leads the registers that write
# it. Two symbol-buffer pins on one leaf, or one on a leaf of 25 registers,
# broke the clock slew limit.
source $::env(RIMD_ROOT)/flow/common/sram_clock.tcl
set leaves [dict create clk [register_leaves $block clk] hclk [register_leaves $block hclk]]
set index 0
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set sram_trunks [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin_name clock
  set pin [[$block findInst $name] findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set near {}
  foreach net [dict get $leaves $clock] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  lassign [lindex [lsort -integer -index 0 $near] 0] distance net
  # The tap starts from the first net above the leaf that drives no register
  # or clock gate: SRAM buffers on a net with registers slowed it, and its
  # registers at the stream ports then arrived 53 ps after the mean at SS,
  # over the port skew limit.
  set trunk $net
  while {[$trunk getFirstOutput] ne "NULL"} {
    set trunk [[[[$trunk getFirstOutput] getInst] findITerm A] getNet]
    set registers 0
    foreach iterm [$trunk getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      break
    }
  }
  set buffer [sram_clock_tap $block $pin $trunk $clock $buffer_master "sram_clock_$index" $::env(SRAM_CLOCK_LEAD)]

  # The way to the SRAMs leaves the tree through one buffer a net, placed at
  # the net's driver, so that the tree's net carries no long wire to them.
  set input [$buffer findITerm A]
  set feed [$input getNet]
  if {![dict exists $sram_trunks [$feed getName]]} {
    set trunk_buffer [odb::dbInst_create $block $trunk_master "sram_trunk_[dict size $sram_trunks]_buffer"]
    set trunk_net [odb::dbNet_create $block "sram_trunk_[dict size $sram_trunks]"]
    $trunk_net setSigType CLOCK
    [$trunk_buffer findITerm A] connect $feed
    [$trunk_buffer findITerm Y] connect $trunk_net
    if {[$feed getFirstOutput] ne "NULL"} {
      $trunk_buffer setLocation {*}[[[$feed getFirstOutput] getInst] getLocation]
    } else {
      $trunk_buffer setLocation {*}[$buffer getLocation]
    }
    $trunk_buffer setPlacementStatus PLACED
    dict set sram_trunks [$feed getName] $trunk_net
  }
  $input disconnect
  $input connect [dict get $sram_trunks [$feed getName]]
  incr index
}
global_connect
estimate_parasitics -placement

# partition clock pins
source $::env(RIMD_ROOT)/flow/rimd_top/clock_plan.tcl
adjust_partition_clocks
estimate_parasitics -placement
report_clock_plan

# scan chains in clock-leaf order
set ::scan_order_chains {}
for {set chain $::env(SCAN_FIRST_CHAIN)} {$chain <= $::env(SCAN_FIRST_CHAIN) + $::env(SCAN_CLK_CHAINS)} {incr chain} {
  lappend ::scan_order_chains $chain
}
source $::env(RIMD_ROOT)/flow/common/scan_order.tcl
estimate_parasitics -placement

# scan inputs
# The functional SDC drops hold from the scan ports, so repair never sees the
# path from a top chain's input to its first flop, which the shift mode
# checks against the clock's mean arrival. Each such input gets a buffer, and
# the first flop gets delay buffers until the path covers the flop's late
# clock arrival over the early side of the mean at FF, with 60 ps for its
# hold time, the uncertainty and the placement estimate, which puts the long
# wire from the west edge at nearly twice its routed delay. The buffers are
# kept from later repair.

# early and late rising arrival at a pin
proc rise_arrivals {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {r (-?[0-9.]+|---):(-?[0-9.]+)} $text -> early late]} {
    error "scan inputs: no arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# first flop of a chain, through the buffers and inverters behind its port
proc chain_head {block chain} {
  set scan_input [lindex [scan_order_follow [[$block findBTerm "scan_in\[$chain\]"] getNet]] 0]
  if {$scan_input eq ""} {
    error "scan inputs: chain $chain has no first flop behind its port"
  }
  return [get_pins "[[$scan_input getInst] getName]/SI"]
}

set first_chain $::env(SCAN_FIRST_CHAIN)
set last_chain [expr {$first_chain + $::env(SCAN_CLK_CHAINS)}]
for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
  set clock [expr {$chain == $last_chain ? "hclk" : "clk"}]
  set port [get_ports "scan_in\[$chain\]"]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {![string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name scan_input -net_name scan_input]
  }
  set head [chain_head $block $chain]
  set_input_delay 0 -clock $clock $port
  set flop_clock [get_pins [get_full_name [get_cells -of_objects $head]]/CLK]
  set need [expr {[lindex [rise_arrivals $flop_clock fast] 1] - 0.95 * [mean_clock_arrival $clock fast] + 60.0}]
  # The functional SDC leaves the scan inputs without an early arrival, so
  # the late one is taken under the early derate instead.
  set added 0
  while {0.95 / 1.05 * [lindex [rise_arrivals $head fast] 1] < $need && $added < 16} {
    set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $head \
      -buffer_name scan_delay -net_name scan_delay]
    estimate_parasitics -placement
    incr added
  }
  puts [format "scan inputs: chain %d, %d delay buffers for %.1f ps at FF" $chain $added $need]
}

# setup, then hold
# The setup repair mends hold where it breaks it, so the hold buffers are
# counted by name over both.
repair_timing_helper -setup

# hold
# Hold is repaired with the delay cells (HB1xp67 to HB4xp67), which the
# platform bars and which take a third of the buffers for the same delay at
# the same ratio of SS to FF delay.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing_helper -hold
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "hold repair: $hold_buffers hold buffers"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
