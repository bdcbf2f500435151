# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Rails and M5 straps serve the strip. M6 to M9 run over the whole die,
# partitions and SRAMs included, and M9 carries the supply pins that the SoC
# bumps land on.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 1.6
# M8 and M9 carry the bump current sideways, so they are as dense as the
# 1 um spacing of wide straps lets them be (30% of the layer for each net).
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default via arrays between M6 and M7 break the V6 spacing rule of the deck,
# and those between M8 and M9 break the wire rules of the GDS check.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# cut pitch between M8 and M9, as above
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are M5 straps, joined where the top's M6 straps cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rimd_corr -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M5 M6}

# symbol buffer and register file
# Their supply pins are M4 bars. M5 straps over each macro reach them and
# join the top's M6 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The register file stands in the north-west corner, the farthest spot from
# the bumps, and its bars are only 8 um long, so its straps are twice as dense.
define_pdn_grid -name register_file -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}
