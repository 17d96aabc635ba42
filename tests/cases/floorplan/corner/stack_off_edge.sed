# Moves the tags memory ten sites west of the east edge in the corner's
# placed DEF. The floorplan check must then fail on the snapshot stack.
# Fails on: snapshot stack at the east edge and the core top
/^ *- u_snap\.u_tags_ram\.u_macro fakeram7_64x28 /s/( 193428 151296 )/( 192888 151296 )/
