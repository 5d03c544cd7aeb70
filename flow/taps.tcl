# ---------------------------------------------------------------------------
# taps.tcl    Well taps and row cuts around the macros
# ---------------------------------------------------------------------------

# ASAP7 wants a tap within 30 um along each well. Taps at 25 um in a
# checkerboard leave no cell further than about 13 um from one.
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
