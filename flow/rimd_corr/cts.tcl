set block [ord::get_db_block]

# input registers clocked early
source $::env(PROJECT_DIR)/flow/common/port_clock.tcl
early_input_leaves $::env(EARLY_INPUTS) 0.5

# register tree leaves
# Walk from clk through the tree's buffers, and stop at the clock gates, so
# that only nets of the free-running branch are candidates.
set leaves {}
set pending [list [$block findNet clk]]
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
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[string match SDFH* $master]} {
      incr flops
    }
  }
  if {$flops > 0 && [$net getName] ne "clk"} {
    lappend leaves $net
  }
}
if {[llength $leaves] == 0} {
  error "sram clocks: the register tree has no leaves"
}

# constraints behind the tree
# The port delays count from the registers' mean clock arrival, which the
# SDC takes from the built tree. scan_en and test_mode are left free, unlike
# in either sign-off mode, so that repair also sees the shift paths into the
# scan inputs. Both are static in each mode, so paths from them are false
# here: the clock gates' test enables sit about 200 ps up the tree from the
# registers, and timing them from the mean arrival only costs repair effort.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins
# Each SRAM joins the register leaf whose driver stands nearest to its clock
# pin, through a buffer of its own up that leaf's ancestry. Its clock pin
# takes 25 fF, which on a leaf itself slowed the edges at the leaf's
# registers to 69 ps at TT, over the 60 ps limit.
source $::env(PROJECT_DIR)/flow/common/sram_clock.tcl
set db [ord::get_db]
set clock_buffer [$db findMaster BUFx12_ASAP7_75t_SL]
set index 0
foreach name $::sram_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  sram_clock_tap $block $pin $best clk $clock_buffer "sram_clock_$index" $::env(SRAM_CLOCK_LEAD)
  incr index
}
estimate_parasitics -placement

# scan chains in clock-leaf order
set ::scan_order_chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend ::scan_order_chains $chain
}
source $::env(PROJECT_DIR)/flow/common/scan_order.tcl
estimate_parasitics -placement

# setup and hold repair, both corners
# Hold is repaired with the delay cells (HB1xp67 to HB4xp67), which the
# platform bars and which take a third of the buffers for the same delay.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
