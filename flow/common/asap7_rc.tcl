source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5, whose resistance is 19 ohm/um against the 51
# that the platform assumes for clock wires, so the tree is built for M5.
set_wire_rc -clock -layer M5
