# One view a session: with several corners loaded, the fast view would get
# the slow corner's clock-to-output.
set kind $::env(VIEW_KIND)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

set database $::env(VIEW_DB)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$database

if {$kind eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# The views SDC leaves out set_driving_cell, which would count the clock
# port's driver into every arc of the view.
if {![string match 3_* $database]} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[string match 3_* $database]} {
  estimate_parasitics -placement
} elseif {[string match 4_* $database]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  set_extraction_rules_file $::env(RCX_RULES)
  extract_parasitics -for_timing
}

# the model would count the source latency too
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$kind -cell_name $design $view_dir/${design}_$kind.lib
