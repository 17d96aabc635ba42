# Moves the shape of pin tap_coef[4] (M5) 14 tracks east in a placed DEF,
# onto the track next but one to tap_coef[6], its neighbour on M5. The
# floorplan check must then fail on the pin spacing (and the pin order).
# Fails on: M5 pin spacing
# Fails on: pin order
/^ *- tap_coef\[4\] + NET/,/;$/s/+ LAYER M5 ( -12 -42 ) ( 12 42 )/+ LAYER M5 ( 660 -42 ) ( 684 42 )/
