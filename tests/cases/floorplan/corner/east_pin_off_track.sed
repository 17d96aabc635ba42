# Shifts the shape of the east pin dec_soft[1] (M6) 8 nm north in the
# corner's placed DEF, so that its centre leaves the 64 nm track grid. The
# floorplan check must then fail on the M6 tracks.
# Fails on: M6 pins on tracks
/^ *- dec_soft\[1\] + NET/,/;$/s/+ LAYER M6 ( -35 -16 ) ( 35 16 )/+ LAYER M6 ( -35 -8 ) ( 35 24 )/
