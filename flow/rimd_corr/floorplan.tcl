set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# sequence banks
# Lane pairs share a sample register stage on the spine, so lane 2p stands on
# the west edge and lane 2p+1 on the east edge at the same height, pair 0 at
# the north. The west column is mirrored so that every bank faces the spine
# with its pin edge.
set bank_width 8.36
set bank_height 42.0
set bank_gap [expr {($core_y1 - $core_y0 - 4 * $bank_height) / 4.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set name [string map {"\\" ""} [$inst getName]]
  if {![regexp {gen_lane\[([0-9]+)\]} $name -> lane]} {
    error "bank [$inst getName] belongs to no lane"
  }
  set pair [expr {$lane / 2}]
  set y [snap [expr {$core_y1 - $bank_gap / 2.0 - ($pair + 1) * $bank_height - $pair * $bank_gap}] $row_height]
  if {$lane % 2 == 0} {
    set x [snap $core_x0 $site_width]
    set orientation MY
  } else {
    set x [snap [expr {$core_x1 - $bank_width}] $site_width]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# correlation store
# The two store SRAMs stand at the south centre with their pin edges facing
# each other, and the read-add-write logic between them. They block M1 to M4
# over their whole height, so a channel of 20 rows is left under them. Flush
# with the core edge, every net from beside an SRAM into the store had to go
# round its north end, 170 um further, and global routing overflowed in the
# strip under them. A soft blockage keeps the placer's cells out of the
# channel under each SRAM, so that its rows do not take the tracks that the
# crossing nets need. The taps there stay, since they are fixed.
set store_width 16.72
set store_gap 24.0
set store_channel 5.4
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set centre [expr {($core_x0 + $core_x1) / 2.0}]
foreach {half x orientation} [list \
    low [expr {$centre - $store_gap / 2.0 - $store_width}] MY \
    high [expr {$centre + $store_gap / 2.0}] R0] {
  set inst [$block findInst "u_store.u_store_$half.u_macro"]
  if {$inst eq "NULL"} {
    error "store SRAM u_store_$half is missing"
  }
  set x [snap $x $site_width]
  set y [snap [expr {$core_y0 + $store_channel}] $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set channel [odb::dbBlockage_create $block \
    [expr {round(($x - $halo) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round(($x + $store_width + $halo) * $dbu)}] [expr {round($y * $dbu)}]]
  $channel setSoft
}

source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl
