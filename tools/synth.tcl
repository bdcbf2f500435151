set top $::env(SYN_TOP)
set reports $::env(SYN_REPORTS)

set_thread_count $::env(SYN_THREADS)

# libraries, standard cells first since the first one sets the units
read_liberty $::env(SYN_LIBS)
set_dont_use $::env(SYN_DONT_USE)

read_rtl -top $top -language 1800-2017 $::env(SYN_FILES)

# registers keep their RTL names and polarity, so that the RTL check and
# the equivalence proof can pair them, and none is merged or dropped as
# constant (scan needs every functional flop)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates stay as the RTL instantiates them behind their wrapper and no
# more are inferred
set_clock_gating -off

read_sdc -read_dir $::env(SYN_SDC_DIR) $::env(SYN_SDC)

# the clock gate wrapper's cell stays even where its enable is constant
set gates [get_cells -hierarchical -quiet *.u_icg]
if {[llength $gates] == 0} {
    error "no clock gate found under a wrapper (u_icg)"
}
set_dont_touch $gates

synthesize -effort medium -stages $reports/stages

write_netlist $::env(SYN_NETLIST)
write_register_record $reports/registers.tsv
report_results > $reports/results.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.rpt
report_wns > $reports/wns.rpt
report_tns > $reports/tns.rpt
report_cell_usage > $reports/cell_usage.rpt
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
