# setup repair at placement
# The flow repairs timing only after the clock tree. Repairing here, with
# the placement estimate, judges the floorplan at the stage where it can
# still change, and leaves the tree step only what the tree itself costs.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
