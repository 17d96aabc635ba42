# Moves the east pin dec_soft[2] (M4) down onto the M4 track next to
# dec_soft[0], its M4 neighbour, in the corner's placed DEF. The floorplan
# check must then fail on the M4 pin spacing and the pin order.
# Fails on: M4 pin spacing
# Fails on: pin order
/^ *- dec_soft\[2\] + NET/,/;$/s/+ FIXED ( 209100 3516 ) N/+ FIXED ( 209100 2028 ) N/
