# Moves the west pin scan_out[15] (M4), the last on its edge, north onto an
# M4 track beside the hold-buffer memory of bank 0, slice 2 in the corner's
# placed DEF, which keeps the pin order. The floorplan check must then fail
# on the pins' clearance from the memories at their edge.
# Fails on: pins clear of the memories at their edge
/^ *- scan_out\[15\] + NET/,/;$/s/+ FIXED ( 42 28092 ) N/+ FIXED ( 42 60012 ) N/
