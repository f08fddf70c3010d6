# taps and end caps
# Rows are cut clear of the SRAMs by the halo. Taps stand every 25 um, inside the kit's reach of
# 30 um, and every row piece in the channels gets its end caps.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
