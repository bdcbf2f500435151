source $::env(RIMD_ROOT)/flow/common/asap7_rc.tcl

# Signal nets of the top are long hops along the strip, which the router
# takes to M4 and above, so they are estimated on M4 and M5 rather than on the
# platform's average over M2 to M7.
set_wire_rc -signal -layers {M4 M5}

# The grid straps on M8 and M9 have no resistance in the platform, which
# stops the drop analysis. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
