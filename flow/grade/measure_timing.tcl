# Setup timing of a routed level, or of both levels flat, at another core
# clock period: worst and total slack, the count of failing endpoints, and
# each failing endpoint's worst path as JSON for the class report
# (scripts/grade_classes.py). One corner a session.
#
# MEASURE_OUT folder, MEASURE_TOP top module, MEASURE_LIBS Liberty files,
# MEASURE_NETLISTS routed netlists, MEASURE_SPEF the top module's parasitics,
# MEASURE_SDC its functional SDC, MEASURE_PERIOD the core period in ps;
# flat only: MEASURE_PARTITION_SPEF, MEASURE_PARTITION_PATHS and
# MEASURE_PARTITION_SDC (for the SRAM derates that the top's SDC leaves out).

proc fail {text} {
  puts "measure: $text"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

foreach name {MEASURE_OUT MEASURE_TOP MEASURE_LIBS MEASURE_NETLISTS MEASURE_SPEF MEASURE_SDC MEASURE_PERIOD} {
  if {[env_or $name ""] eq ""} { fail "$name is not set" }
}
set out_dir $env(MEASURE_OUT)
set partition_paths [env_or MEASURE_PARTITION_PATHS ""]
set inputs [list {*}$env(MEASURE_LIBS) {*}$env(MEASURE_NETLISTS) $env(MEASURE_SPEF) $env(MEASURE_SDC)]
if {$partition_paths ne ""} {
  lappend inputs $env(MEASURE_PARTITION_SPEF) $env(MEASURE_PARTITION_SDC)
}
foreach file $inputs {
  if {![file readable $file]} { fail "missing input $file" }
}
file mkdir $out_dir
file delete -force $out_dir/summary.rpt $out_dir/paths.json

foreach lib $env(MEASURE_LIBS) { read_liberty $lib }
foreach netlist $env(MEASURE_NETLISTS) { read_verilog $netlist }
link_design $env(MEASURE_TOP)
read_spef $env(MEASURE_SPEF)
foreach path $partition_paths {
  read_spef -path $path $env(MEASURE_PARTITION_SPEF)
}

# the level's own SDC with the core period replaced
set ::clock_tree_built 1
set stream [open $env(MEASURE_SDC)]
set text [read $stream]
close $stream
if {[regsub -all -line {^set clk_period .*$} $text "set clk_period $env(MEASURE_PERIOD)" text] != 1} {
  fail "$env(MEASURE_SDC) does not set clk_period exactly once"
}
set sdc $out_dir/[file tail $env(MEASURE_SDC)]
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$partition_paths ne ""} {
  set stream [open $env(MEASURE_PARTITION_SDC)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_timing_derate .*get_lib_cells} $line]} { eval $line }
  }
  close $stream
}

set clock [get_clocks clk]
set period [get_property $clock period]
if {abs($period - $env(MEASURE_PERIOD)) > 0.05} { fail "clk period reads $period" }

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set count [sta::endpoint_violation_count max]
set summary [open $out_dir/summary.rpt w]
puts $summary "top $env(MEASURE_TOP) period_ps $period check setup"
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui $wns]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui $tns]]
puts $summary "failing_endpoints $count"
close $summary

# each failing endpoint's worst path, with input pins, so that the report
# can split cell from wire delay
with_output_to_variable text {
  report_checks -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
    -fields {input_pins} -format json -digits 2
}
set stream [open $out_dir/paths.json w]
puts -nonewline $stream $text
close $stream
puts "measure: [file join $out_dir summary.rpt] written, $count failing endpoints"
exit 0
