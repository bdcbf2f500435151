# every pin on the north edge, west to east: load, configuration, broadcast
# control and clock, the sample bus above the spine, drain and scan

set block [ord::get_db_block]

# ports by group, each bus in bit order; a port that fits no group stops
# the floorplan, so that a new port gets a place on purpose
proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> name_a index_a
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> name_b index_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
}

set groups {
  load {ld_*}
  config {rst_n part_id* cfg_*}
  broadcast {bc_valid bc_first bc_last bc_slot* bc_pos* bc_addr*}
  clock {clk}
  sample {bc_data*}
  drain {dr_*}
  scan {scan_en test_mode scan_in* scan_out*}
}
set names [lsort [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]]
foreach {group patterns} $groups {
  set members {}
  foreach pattern $patterns {
    set matches [lmap name $names {
      expr {[string match $pattern $name] && $name ni $members ? $name : [continue]}
    }]
    lappend members {*}[lsort -command bit_order $matches]
  }
  set placed($group) $members
  set names [lmap name $names { expr {$name in $members ? [continue] : $name} }]
}
if {[llength $names] > 0} {
  error "pins: no group for [join $names {, }]"
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set north [expr {[$die yMax] / double($dbu)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Side pins sit on every fourth M5 track. The sample bits alternate between
# M5 and M3 at half that pitch, so the 512-bit bus is a straight band about
# 50 um wide above the spine between the bank columns.
set m5_offset 0.012
set m5_pitch 0.048
set m3_offset 0.009
set m3_pitch 0.036
set side_pitch [expr {4 * $m5_pitch}]
set sample_pitch [expr {2 * $m5_pitch}]

proc on_track {x offset pitch} {
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

proc place_edge_pin {name layer x north} {
  if {$layer eq "M5"} {
    set width 0.024
  } else {
    set width 0.018
  }
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$north - 0.25}]] \
    -pin_size [list $width 0.5]
}

set sample_width [expr {[llength $placed(sample)] * $sample_pitch}]
set sample_start [on_track [expr {$centre - $sample_width / 2.0}] $m5_offset $m5_pitch]

set west_pins [concat $placed(load) $placed(config) $placed(broadcast) $placed(clock)]
set x [expr {$sample_start - [llength $west_pins] * $side_pitch}]
foreach name $west_pins {
  place_edge_pin $name M5 $x $north
  set x [expr {$x + $side_pitch}]
}

set x $sample_start
set index 0
foreach name $placed(sample) {
  if {$index % 2 == 0} {
    place_edge_pin $name M5 $x $north
  } else {
    place_edge_pin $name M3 [on_track $x $m3_offset $m3_pitch] $north
  }
  set x [expr {$x + $sample_pitch}]
  incr index
}

set x [on_track [expr {$x + $side_pitch}] $m5_offset $m5_pitch]
foreach name [concat $placed(drain) $placed(scan)] {
  place_edge_pin $name M5 $x $north
  set x [expr {$x + $side_pitch}]
}
