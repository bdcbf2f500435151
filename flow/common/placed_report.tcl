source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set level_dir $::env(LEVEL_DIR)
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $level_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $level_dir/placed_hold.rpt
report_worst_slack -max -digits 1 > $level_dir/placed_summary.rpt
report_tns -digits 1 >> $level_dir/placed_summary.rpt
report_worst_slack -min -digits 1 >> $level_dir/placed_summary.rpt
report_design_area >> $level_dir/placed_summary.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $level_dir/placed_electrical.rpt

write_def $level_dir/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $level_dir/placed.v
