set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# correlator partitions
# Four in a row on the south edge, 10 um apart or a little more. The step and
# the first place are whole multiples of the M3 and M5 track pitches (0.036
# and 0.048 um), so that every partition pin lands on a top-level track.
set partitions [instances_of rimd_corr]
if {[llength $partitions] != 4} {
  error "expected four rimd_corr instances, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0 1] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set step [expr {0.144 * ceil(($partition_width + 10.0) / 0.144)}]
set channel [expr {$step - $partition_width}]
set row_width [expr {4 * $partition_width + 3 * $channel}]
set row_x [expr {0.144 * round(($die_width - $row_width) / 2 / 0.144)}]
set row_y 2.16
set index 0
foreach entry $partitions {
  set x [expr {$row_x + $index * $step}]
  place [lindex $entry 1] $x $row_y R0
  incr index
}
# The gap above the partitions holds no rows, and gives the wires into the
# partitions' pins room to turn.
set strip_y [expr {$row_y + $partition_height + $::env(STRIP_GAP)}]
puts [format "partitions: %.2f x %.2f um, channels %.3f um, row %.2f um from x %.3f, strip from y %.2f" \
  $partition_width $partition_height $channel $row_width $row_x $strip_y]

# symbol buffer
# The macro index is the bit slice (0 for bits 255:0) and the half index
# picks the ping-pong half. Each slice is a pair facing a 20 um channel for
# its write and read registers, and the slices stand either side of a 64 um
# centre gap for the sequencer and the decision unit.
set buffers [instances_of fakeram7_256x256]
if {[llength $buffers] != 4} {
  error "expected four fakeram7_256x256 instances, found [llength $buffers]"
}
set buffer_master [[lindex $buffers 0 1] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set pair_channel 20.0
set centre_gap 64.0
set group_width [expr {4 * $buffer_width + 2 * $pair_channel + $centre_gap}]
set group_x [expr {$die_width / 2 - $group_width / 2}]
# The band under the SRAMs holds the channel registers and every wire that
# runs east and west below the SRAMs' M1 to M4 obstruction.
set band ${::env(SRAM_BAND)}
set buffer_y [expr {0.048 * round(($strip_y + $band) / 0.048)}]
foreach entry $buffers {
  lassign $entry name inst
  if {![regexp {g_half\W*(\d)\W.*g_macro\W*(\d)} $name -> half slice]} {
    error "cannot tell half and slice of $name"
  }
  set pair_x [expr {$group_x + $slice * (2 * $buffer_width + $pair_channel + $centre_gap)}]
  if {$half == 0} {
    place $inst $pair_x $buffer_y MY
  } else {
    place $inst [expr {$pair_x + $buffer_width + $pair_channel}] $buffer_y R0
  }
}
set centre_left [expr {$group_x + 2 * $buffer_width + $pair_channel}]
set centre_right [expr {$centre_left + $centre_gap}]
puts "symbol buffer: x $group_x to [expr {$group_x + $group_width}], y $buffer_y, centre gap $centre_left to $centre_right"

# report FIFO register file
# At the west end beside the AHB pins, mirrored so that its pins face the host.
set regfiles [instances_of fakeregfile_64x64]
foreach entry $regfiles {
  set regfile_y [expr {0.048 * round(($strip_y + $::env(REGFILE_RISE)) / 0.048)}]
  place [lindex $entry 1] 12.0 $regfile_y MY
}

# south band
# Nothing of the top is placed beside or between the partitions, so its rows
# are removed before the taps go in. The channels carry the grid and the wires
# that cross the row.
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < round($strip_y * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "south band: $removed rows removed below y $strip_y"

# placement regions
# None. The placer keeps every cell that is not in a region's group out of
# the region, and the synthesized logic and the repair and clock buffers are
# in no group. With the units' registers held in regions, their logic stood
# beyond the SRAM columns, 100 um and more from its registers, and the strip
# needed three times the horizontal tracks that it has.
