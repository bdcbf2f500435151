set block [ord::get_db_block]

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

# SRAM clock pins
# Each SRAM joins the leaf whose driver stands nearest to its clock pin, so
# that it is clocked with the registers around it. It hangs on that leaf
# through a buffer of its own: its clock pin takes 25 fF, which on the leaf
# itself slowed the edges at the leaf's registers to 69 ps at TT, over the
# 60 ps limit.
set db [ord::get_db]
set clock_buffer [$db findMaster BUFx12_ASAP7_75t_L]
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
  set buffer [odb::dbInst_create $block $clock_buffer "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  incr index
  puts [format "sram clocks: %s on %s, driver %.1f um away" $name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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

# setup and hold repair, both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
