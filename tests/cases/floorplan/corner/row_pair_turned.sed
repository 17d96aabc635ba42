# Turns the hold-buffer memory of bank 1, slice 2 from R0 to MY in the
# corner's placed DEF. MY is allowed, but the memory's pins then face east,
# away from its channel. The floorplan check must then fail on the facing
# pins of that row.
# Fails on: hold-buffer row 1 pins face their channel
/^ *- u_hold\.g_bank\\\[1\\\]\.g_slice\\\[2\\\]\.u_sram\.u_macro fakeram_256x128 /s/) N ;$/) FN ;/
