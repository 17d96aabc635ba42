# Shifts the shape of pin tap_coef[4] (M5) by 6 nm in a placed DEF, so that
# its centre leaves the 48 nm track grid. The floorplan check must then fail
# on the pin tracks.
# Fails on: M5 pins on tracks
/^ *- tap_coef\[4\] + NET/,/;$/s/+ LAYER M5 ( -12 -42 ) ( 12 42 )/+ LAYER M5 ( -6 -42 ) ( 18 42 )/
