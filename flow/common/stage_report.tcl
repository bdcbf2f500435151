# stage database and its parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(STAGE)
set level_dir $::env(LEVEL_DIR)
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
switch $stage {
  cts {
    estimate_parasitics -placement
  }
  grt {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
  }
  default {
    set_extraction_rules_file $::env(RCX_RULES)
    extract_parasitics -for_timing
  }
}

if {[env_var_exists_and_non_empty CORNERS]} {
  set corners $::env(CORNERS)
} else {
  set corners [list [string tolower $::env(CORNER)]]
}

# slack and mean clock arrival at each corner
set summary [open $level_dir/${stage}_summary.rpt w]
puts $summary "corner  setup WNS  setup TNS  hold WNS  hold TNS  latency  (ps)"
foreach corner $corners {
  set figures {}
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [get_property $end slack]}]
    }
    set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    lappend figures [get_property $worst slack] $total
  }
  lappend figures [mean_clock_arrival clk $corner]
  puts $summary [format "%-6s  %9.1f  %9.1f  %8.1f  %8.1f  %7.1f" $corner {*}$figures]
}

# overflow of the last global routing pass
if {$stage eq "grt"} {
  set latest ""
  foreach name {congestion congestion_post_repair_design congestion_post_repair_timing congestion_post_recover_power} {
    set path $::env(REPORTS_DIR)/$name.rpt
    if {[file exists $path] && ($latest eq "" || [file mtime $path] >= [file mtime $latest])} {
      set latest $path
    }
  }
  if {$latest eq ""} {
    error "stage report: global routing wrote no congestion report"
  }
  set overflow 0
  set report [open $latest]
  foreach line [split [read $report] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr overflow $tracks
    }
  }
  close $report
  puts $summary "global routing overflow: $overflow tracks ([file tail $latest])"
}
# violations left by the router
if {$stage eq "route"} {
  set violations 0
  set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
  puts $summary "router violations: $violations"
}
close $summary

report_clock_latency > $level_dir/${stage}_clock.rpt
report_clock_skew >> $level_dir/${stage}_clock.rpt
report_clock_skew -hold >> $level_dir/${stage}_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $level_dir/${stage}_electrical.rpt
report_design_area >> $level_dir/${stage}_summary.rpt

if {$stage in {cts grt}} {
  write_def $::env(RESULTS_DIR)/[file rootname $::env(STAGE_DB)].def
}
