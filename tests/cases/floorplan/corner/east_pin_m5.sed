# Puts the east pin dec_soft[0] on M5 in the corner's placed DEF, keeping its
# M4 shape. M5 runs north and south, along the east edge, so no M5 track
# crosses that edge. The floorplan check must then fail on the pin layers and
# on the M5 tracks.
# Fails on: pin layers
# Fails on: M5 pins on tracks
/^ *- dec_soft\[0\] + NET/,/;$/s/+ LAYER M4 /+ LAYER M5 /
