# Widens the die by one site pitch in a placed DEF, as a netlist-derived
# outline would. The floorplan check must then fail on the frozen outline.
# Fails on: frozen outline
/^DIEAREA/s/( \([0-9]*\) \([0-9]*\) ) ;/( 276318 \2 ) ;/
