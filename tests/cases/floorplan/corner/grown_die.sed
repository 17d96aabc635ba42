# Raises the die's north edge by one row in the corner's placed DEF, as a
# netlist-derived outline would. The floorplan check must then fail on the
# frozen outline.
# Fails on: frozen outline
/^DIEAREA/s/( \([0-9]*\) \([0-9]*\) ) ;/( \1 209520 ) ;/
