set tap_master TAPCELL_ASAP7_75t_R

# Taps every 25 um in each row keep every cell well inside the kit's 30 um
# distance, also in the short rows between stacked banks.
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
