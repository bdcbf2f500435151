set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# every bit of a port, lowest first
proc port_bits {name} {
  set bits {}
  set length [string length $name]
  foreach term [[ord::get_db_block] getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name} {
      return [list $name]
    }
    if {[string range $term_name 0 $length] eq "$name\["} {
      lappend bits [list [string trimright [string range $term_name $length+1 end] "\]"] $term_name]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

proc edge_order {names} {
  set order {}
  foreach name $names {
    lappend order {*}[port_bits $name]
  }
  return $order
}

# north edge
# The uplink cluster's order from west to east, on M5 every sixth track,
# centred over the symbol buffer.
set north [edge_order {
  smp_valid smp_ready smp_antenna smp_symbol smp_last smp_data
  seq_tvalid seq_tready seq_tdata seq_tdest seq_tlast
}]
set north_pitch 0.288
set north_x [expr {0.012 + 0.048 * round(($die_width - [llength $north] * $north_pitch) / 2 / 0.048)}]
foreach pin $north {
  place_pin -pin_name $pin -layer M5 -location [list $north_x $die_height] -force_to_die_boundary
  set north_x [expr {$north_x + $north_pitch}]
}

# west edge
# From the north corner down: clocks and resets, the AHB port and interrupt,
# then test. All of it lies along the strip, where the host sits.
set west [edge_order {
  clk hclk rst_n hresetn
  ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr ahb_hwdata
  ahb_hreadyout ahb_hresp ahb_hrdata irq
  scan_en test_mode scan_in scan_out
}]
set west_pitch 0.384
set west_y [expr {0.012 + 0.048 * round(($die_height - 6.0) / 0.048)}]
foreach pin $west {
  place_pin -pin_name $pin -layer M4 -location [list 0 $west_y] -force_to_die_boundary
  set west_y [expr {$west_y - $west_pitch}]
}

# every port has its place
set placed [concat $north $west]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getName] ni $placed} {
    error "port [$term getName] has no place on an edge"
  }
}
puts "pins: [llength $north] north, [llength $west] west"
