# Stand-in LEF and Liberty for rimd_corr, used by the top until the partition
# has its own abstract and timing views.
#   tclsh partition_standin.tcl INTERFACE.rst PARTITION_CONFIG.mk OUT_DIR
# The ports come from the partition port table of the interface document and
# the outline from the partition's die area (144 x 208 um while it has none).
# The Liberty holds the partition's port budgets, so the top is held to its
# share.

lassign $argv interface_file config_file out_dir
file mkdir $out_dir

set width 144.0
set height 208.0
if {[file exists $config_file]} {
  set source [open $config_file]
  foreach line [split [read $source] "\n"] {
    if {[regexp {DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      set width [expr {$x1 - $x0}]
      set height [expr {$y1 - $y0}]
    }
  }
  close $source
}
set period 740.7
set input_budget 250.0
set output_budget 250.0
set pin_pitch 0.192
set sample_pitch 0.096
set strap_pitch 10.8
set strap_width 0.144

# partition ports
set ports {}
set in_table 0
set source [open $interface_file]
while {[gets $source line] >= 0} {
  if {[string match "Partition ports*" $line]} {
    set in_table 1
    continue
  }
  if {$in_table && [regexp {^``(\w+)``\s+(in|out)\s+(\d+)} $line -> name direction bits]} {
    lappend ports [list $name $direction $bits]
  } elseif {$in_table && [regexp {^\w} $line] && [llength $ports]} {
    break
  }
}
close $source
if {![llength $ports]} {
  error "no partition ports found in $interface_file"
}

proc bit_names {name bits} {
  if {$bits == 1} {
    return [list $name]
  }
  set names {}
  for {set bit 0} {$bit < $bits} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# abstract
set signal_pins {}
foreach port $ports {
  lassign $port name direction bits
  if {$name eq "clk"} {
    continue
  }
  foreach bit [bit_names $name $bits] {
    lappend signal_pins [list $bit $direction]
  }
}
# the sample bus at half the pitch of the other pins, as in the partition
proc pin_step {name} {
  upvar pin_pitch pin_pitch sample_pitch sample_pitch
  return [expr {[string match {bc_data*} $name] ? $sample_pitch : $pin_pitch}]
}
set pin_span 0.0
foreach pin $signal_pins {
  set pin_span [expr {$pin_span + [pin_step [lindex $pin 0]]}]
}
set first_x [expr {0.012 + 0.048 * round(($width - $pin_span) / 2.0 / 0.048)}]

set lef [open $out_dir/rimd_corr.lef w]
puts $lef "VERSION 5.7 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO rimd_corr\n  CLASS BLOCK ;\n  FOREIGN rimd_corr 0 0 ;\n  ORIGIN 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"

proc lef_pin {lef name direction use x} {
  upvar height height
  set top [format %.3f $height]
  set bottom [format %.3f [expr {$height - 0.384}]]
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $lef "        RECT [format %.3f [expr {$x - 0.012}]] $bottom [format %.3f [expr {$x + 0.012}]] $top ;"
  puts $lef "    END\n  END $name"
}

set clock_x [expr {$first_x - 4 * $pin_pitch}]
lef_pin $lef clk INPUT CLOCK $clock_x
set x $first_x
foreach pin $signal_pins {
  lassign $pin name direction
  lef_pin $lef $name [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}] SIGNAL $x
  set x [expr {$x + [pin_step $name]}]
}

foreach {net use offset} {VDD POWER 2.7 VSS GROUND 8.1} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  for {set strap $offset} {$strap < $width - 1.0} {set strap [expr {$strap + $strap_pitch}]} {
    set left [format %.3f [expr {$strap - $strap_width / 2}]]
    set right [format %.3f [expr {$strap + $strap_width / 2}]]
    puts $lef "      LAYER M5 ;\n        RECT $left 1.000 $right [format %.3f [expr {$height - 2.0}]] ;"
  }
  puts $lef "    END\n  END $net"
}

# Signal routing stays inside the partition below M6. M5 is left open in the
# top 1.2 um so that the pins can be reached.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 $width $height ;"
}
puts $lef "    LAYER M5 ;\n      RECT 0.000 0.000 $width [format %.3f [expr {$height - 1.2}]] ;"
puts $lef "  END\nEND rimd_corr\n\nEND LIBRARY"
close $lef

# timing views

# The budget is set at SS. The faster corners scale it and the planned
# insertion delay of the partition's own clock tree by their cell speed.
foreach {corner voltage temperature insertion speed} {ss 0.63 100 300 1.0 tt 0.70 25 220 0.75 ff 0.77 0 155 0.52} {
  set setup [format %.1f [expr {($period - $input_budget) * $speed}]]
  set clock_to_output [format %.1f [expr {($period - $output_budget) * $speed}]]
  set lib [open $out_dir/rimd_corr_$corner.lib w]
  puts $lib "library (rimd_corr) \{"
  puts $lib "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";"
  puts $lib "  current_unit : \"1mA\";\n  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1nW\";"
  puts $lib "  capacitive_load_unit (1, ff);\n  nom_process : 1;\n  nom_temperature : $temperature;\n  nom_voltage : $voltage;"
  puts $lib "  operating_conditions ($corner) \{\n    process : 1;\n    temperature : $temperature;\n    voltage : $voltage;\n  \}"
  puts $lib "  default_operating_conditions : $corner;"
  foreach port $ports {
    lassign $port name direction bits
    if {$bits > 1} {
      puts $lib "  type (bus_${name}) \{\n    base_type : array;\n    data_type : bit;\n    bit_width : $bits;"
      puts $lib "    bit_from : [expr {$bits - 1}];\n    bit_to : 0;\n    downto : true;\n  \}"
    }
  }
  puts $lib "  cell (rimd_corr) \{\n    area : [expr {$width * $height}];\n    is_macro_cell : true;\n    dont_touch : true;"
  puts $lib "    pin (clk) \{\n      direction : input;\n      clock : true;\n      capacitance : 1.0;"
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    puts $lib "      timing () \{\n        timing_sense : positive_unate;\n        timing_type : $kind;"
    puts $lib "        cell_rise (scalar) \{ values (\"$insertion\"); \}\n        cell_fall (scalar) \{ values (\"$insertion\"); \}\n      \}"
  }
  puts $lib "    \}"
  foreach port $ports {
    lassign $port name direction bits
    if {$name eq "clk"} {
      continue
    }
    if {$bits > 1} {
      puts $lib "    bus ($name) \{\n      bus_type : bus_${name};"
    } else {
      puts $lib "    pin ($name) \{"
    }
    if {$direction eq "in"} {
      puts $lib "      direction : input;\n      capacitance : 0.6;"
      puts $lib "      timing () {\n        related_pin : \"clk\";\n        timing_type : setup_rising;"
      puts $lib "        rise_constraint (scalar) { values (\"$setup\"); }\n        fall_constraint (scalar) { values (\"$setup\"); }\n      }"
      puts $lib "      timing () {\n        related_pin : \"clk\";\n        timing_type : hold_rising;"
      puts $lib "        rise_constraint (scalar) { values (\"0\"); }\n        fall_constraint (scalar) { values (\"0\"); }\n      }"
    } else {
      puts $lib "      direction : output;\n      max_capacitance : 40;"
      puts $lib "      timing () {\n        related_pin : \"clk\";\n        timing_type : rising_edge;"
      puts $lib "        cell_rise (scalar) { values (\"$clock_to_output\"); }\n        cell_fall (scalar) { values (\"$clock_to_output\"); }"
      puts $lib "        rise_transition (scalar) { values (\"20\"); }\n        fall_transition (scalar) { values (\"20\"); }\n      }"
    }
    puts $lib "    \}"
  }
  puts $lib "  \}\n\}"
  close $lib
}

puts "rimd_corr stand-in: [llength $signal_pins] signal pins over [format %.1f $pin_span] um, setup and clock to output [format %.1f [expr {$period - $input_budget}]] ps at SS"
