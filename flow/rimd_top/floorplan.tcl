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
set strip_y [expr {$row_y + $partition_height + 2.0}]
puts [format "partitions: %.2f x %.2f um, channels %.3f um, row %.2f um from x %.3f, strip from y %.2f" \
  $partition_width $partition_height $channel $row_width $row_x $strip_y]

# symbol buffer
# The macro index is the bit slice (0 for bits 255:0) and the half index
# picks the ping-pong half. Each slice is a pair facing a 20 um channel that
# holds its write and read registers, and the slices stand either side of a
# 64 um centre gap for the sequencer and the decision unit.
set buffers [instances_of fakeram7_256x256]
if {[llength $buffers] != 4} {
  error "expected four fakeram7_256x256 instances, found [llength $buffers]"
}
set buffer_master [[lindex $buffers 0 1] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set pair_channel 20.0
set centre_gap 64.0
set group_width [expr {4 * $buffer_width + 2 * $pair_channel + $centre_gap}]
set group_x [expr {$die_width / 2 - $group_width / 2}]
set buffer_y [expr {0.048 * round(($strip_y + 8.16) / 0.048)}]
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
set pair_channels {}
foreach slice {0 1} {
  set left [expr {$group_x + $slice * (2 * $buffer_width + $pair_channel + $centre_gap) + $buffer_width}]
  lappend pair_channels [list $left $buffer_y [expr {$left + $pair_channel}] [expr {$buffer_y + $buffer_height}]]
}
set centre_left [expr {$group_x + 2 * $buffer_width + $pair_channel}]
set centre_right [expr {$centre_left + $centre_gap}]
puts "symbol buffer: x $group_x to [expr {$group_x + $group_width}], y $buffer_y, centre gap $centre_left to $centre_right"

# report FIFO register file
# At the west end beside the AHB pins, mirrored so that its pins face the host.
set regfiles [instances_of fakeregfile_64x64]
foreach entry $regfiles {
  set regfile_y [expr {0.048 * round(($strip_y + 40.0) / 0.048)}]
  place [lindex $entry 1] 12.0 $regfile_y MY
}

# south band
# Nothing of the top is placed beside or between the partitions, so its rows
# are removed before the taps go in. The channels carry the grid and the wires
# that cross the row.
set core [$block getCoreArea]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < round($strip_y * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "south band: $removed rows removed below y $strip_y"

# placement regions
# Registers of each unit are held where the data flow wants them; their
# logic follows. The channel registers of a partition stay in the 8 um band
# right above its pins, which bounds the hop to the partition pins.
proc region {name boxes prefixes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set plain [string map {"\\" ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $plain] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name: no instance starts with $prefixes"
  }
  puts "region $name: $count instances"
}

set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set band_top [expr {$buffer_y - 0.5}]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$row_x + $index * $step}]
  region channel$index [list [list $x $strip_y [expr {$x + $partition_width}] $band_top]] [list "g_part\[$index\].u_channel."]
}

# The mid registers split the broadcast between two partitions, so each
# stands over the channel between them, just above the channel bands.
foreach {side pair} {0 0 1 2} {
  set middle [expr {$row_x + $pair * $step + $partition_width + 0.5 * $channel}]
  region mid$side [list [list [expr {$middle - 30}] $band_top [expr {$middle + 30}] [expr {$band_top + 16}]]] [list "g_mid\[$side\].u_mid."]
}

# The peak list inserts one metric a cycle, so its registers are held in a
# 20 um slice across the centre gap. The rest of the decision unit, the
# sequencer and the core reset synchronizer, which reaches every top
# register, take the gap above and below it.
set peak_bottom [expr {$buffer_y + 30.0}]
set peak_top [expr {$peak_bottom + 20.0}]
region peak_list [list [list $centre_left $peak_bottom $centre_right $peak_top]] {u_decision.u_peak_list.}
region centre [list [list $centre_left $strip_y $centre_right $peak_bottom] [list $centre_left $peak_top $centre_right $core_top]] \
  {u_sequencer. u_decision. u_resets.u_core_sync.}
region buffer $pair_channels {u_symbol_buffer.}

# The sequence loader stands east of the symbol buffer under the seq_ pins,
# above the east mid registers that take its bank writes.
set group_right [expr {$group_x + $group_width}]
region loader [list [list [expr {$group_right + 0.5}] [expr {$band_top + 16.5}] [expr {$group_right + 50}] $core_top]] {u_seq_loader.}
region host [list [list $core_left $strip_y [expr {$core_left + 60}] $core_top]] {u_host. u_resets.}
