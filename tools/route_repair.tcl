# hold against the sign-off reference, on the routed top
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints of the earlier steps fixed on the tree as estimated
# after it was built. Sign-off picks that register again on the routed
# tree, and read stream-input hold up to 20 ps worse than the flow. Here the
# constraints are read afresh on the routed and extracted top, so that the
# last repair times the ports as sign-off does.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# The functional constraints leave the scan inputs without hold, and the
# shift mode times the path from each of the top's own chain inputs to its
# first flop against the mean arrival. Those paths join this repair.
set last_chain [expr {$::env(SCAN_FIRST_CHAIN) + $::env(SCAN_CLK_CHAINS)}]
for {set chain $::env(SCAN_FIRST_CHAIN)} {$chain <= $last_chain} {incr chain} {
  set port [get_ports "scan_in\[$chain\]"]
  unset_path_exceptions -hold -from $port
  set_input_delay {*}[at_mean_arrival [expr {$chain == $last_chain ? "hclk" : "clk"}]] -min 0 $port
}

unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -or_seed $::env(OR_SEED)]

set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts "routed repair: $hold_cells hold cells"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
