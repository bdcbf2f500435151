# setup repair at placement
# The flow repairs timing only after the clock tree. The top is judged at
# placement, so setup is repaired here against the placement estimate.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# clock plan for the tree step
source $::env(RIMD_ROOT)/flow/rimd_top/clock_plan.tcl
