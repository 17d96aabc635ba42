# Raises the second hold-buffer row (slice 2) by 1.92 um in the corner's
# placed DEF, so that it stands 8.1 um under the first row instead of 10 um.
# The floorplan check must then fail on that row's place.
# Fails on: hold-buffer row 1 under row 0
/^ *- u_hold\.g_bank\\\[[0-2]\\\]\.g_slice\\\[2\\\]\.u_sram\.u_macro fakeram_256x128 /s/ 30096 ) / 32016 ) /
