proc need {file} {
  if {![file readable $file]} {
    puts "flat timing: missing input $file"
    exit 2
  }
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_OUT FLAT_TOP FLAT_PARTITION_PATHS FLAT_LIBS FLAT_TOP_NETLIST
    FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_SDC FLAT_PARTITION_SDC} {
  if {[env_or $name ""] eq ""} {
    puts "flat timing: $name is not set"
    exit 2
  }
}

set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out_dir $env(FLAT_OUT)
set top $env(FLAT_TOP)
set partition_paths $env(FLAT_PARTITION_PATHS)
set check [dict get {ss max ff min} $corner]
set check_name [dict get {max setup min hold} $check]

set inputs [list {*}$env(FLAT_LIBS) $env(FLAT_TOP_NETLIST) $env(FLAT_TOP_SPEF) \
  $env(FLAT_PARTITION_NETLIST) $env(FLAT_PARTITION_SPEF) $env(FLAT_SDC) $env(FLAT_PARTITION_SDC)]
foreach file $inputs { need $file }
file mkdir $out_dir
file delete -force $out_dir/summary.rpt

# libraries and netlists
foreach lib $env(FLAT_LIBS) { read_liberty $lib }
read_verilog $env(FLAT_PARTITION_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design $top

# parasitics
read_spef $env(FLAT_TOP_SPEF)
foreach path $partition_paths {
  read_spef -path $path $env(FLAT_PARTITION_SPEF)
}

# constraints
# The top's SDC measures its port budgets against the built tree, so the tree
# counts as built before the SDC is read. FLAT_CLK_PERIOD replaces the core
# period in a copy of it, for the check's own bad case.
set ::clock_tree_built 1
set sdc $env(FLAT_SDC)
set period [env_or FLAT_CLK_PERIOD ""]
if {$period ne ""} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if {![regsub -line {^set clk_period .*$} $text "set clk_period $period" text]} {
    puts "flat timing: $sdc sets no clk_period"
    exit 2
  }
  set sdc $out_dir/[file tail $sdc]
  set stream [open $sdc w]
  puts -nonewline $stream $text
  close $stream
}
read_sdc -echo $sdc
set_propagated_clock [all_clocks]

# The partition's SDC gives its SRAMs a wider derate for their typical-only
# views. The top's SDC does not name those cells, so the same lines are taken
# from the partition's SDC.
set stream [open $env(FLAT_PARTITION_SDC)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_timing_derate .*get_lib_cells} $line]} {
    puts $line
    eval $line
  }
}
close $stream

# partition boundary
set into {}
set out_of {}
foreach path $partition_paths {
  set instance [sta::find_instance $path]
  if {$instance eq "NULL"} {
    puts "flat timing: no instance $path"
    exit 2
  }
  foreach pin [get_pins -of_objects $instance] {
    set port [string range [get_full_name $pin] [string length $path]+1 end]
    if {$port in {clk scan_en test_mode}} continue
    if {[get_property $pin direction] eq "input"} { lappend into $pin } else { lappend out_of $pin }
  }
}
set prefixes [lmap path $partition_paths { string cat $path / }]
proc inside {pins} {
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach prefix $::prefixes {
      if {[string first $prefix $name] == 0} { lappend found $pin; break }
    }
  }
  return $found
}
set inside_clock [inside [all_registers -clock_pins]]
set inside_data [inside [all_registers -data_pins]]
puts "partition pins: [llength $into] in, [llength $out_of] out; registers inside: [llength $inside_clock]"

# reports
set summary [open $out_dir/summary.rpt w]
puts $summary "mode $mode corner $corner check $check_name"
puts $summary "group worst_ps tns_ps violations startpoint endpoint"

proc capture {command} {
  with_output_to_variable text $command
  return $text
}

proc report_group {name args} {
  global check out_dir summary
  set report $out_dir/$name.rpt
  set text [capture [list report_checks -path_delay $check {*}$args -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    -group_path_count 3 -endpoint_path_count 1]]
  set stream [open $report w]
  puts $stream $text
  close $stream
  if {[string match "*No paths found*" $text]} {
    puts $summary "$name none 0 0 - -"
    return
  }
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> worst]} {
    puts "flat timing: cannot read $report"
    exit 2
  }

  # violating endpoints, one line each
  set text [capture [list report_checks -path_delay $check {*}$args -format end \
    -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -digits 1]]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\S+(?:\s+\(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \(VIOLATED\)} $line -> slack]} {
      lappend slacks $slack
    }
  }
  if {$worst < 0 && ![llength $slacks]} {
    puts "flat timing: no violating endpoint read for $name, whose worst slack is $worst"
    exit 2
  }
  set tns [tcl::mathop::+ 0.0 {*}$slacks]
  puts $summary [format "%s %.1f %.1f %d %s %s" $name $worst $tns [llength $slacks] $start $end]
}

report_group all
report_group into -through $into
report_group out_of -through $out_of
report_group inside -from $inside_clock -to $inside_data

# port budgets
# The SDC takes each port's delay from the register nearest the clock's mean
# arrival. Flat, that mean counts the partitions' registers too.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $summary "reference_pin $clock $pin"
}
report_worst_slack -$check -digits 1
report_tns -$check -digits 1
puts "violating endpoints: [sta::endpoint_violation_count $check]"
puts $summary "end"
close $summary
exit 0
