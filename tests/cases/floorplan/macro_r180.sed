# Turns the hold-buffer memory of bank 1, slice 1 to R180 in a placed DEF.
# The floorplan check must then fail on macro orientation.
# Fails on: macro orientation
# Fails on: hold-buffer pins face their channel
/^ *- u_hold\.g_bank\\\[1\\\]\.g_slice\\\[1\\\]\.u_sram\.u_macro fakeram_256x128 /s/) [A-Z]* ;$/) S ;/
