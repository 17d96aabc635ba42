# Grows the die of the DEF by one row to the north. The comparison must
# fail on the die.
# spoils: def
# expect: the die of the DEF .* is (0.000, 0.000) to (262.980, 165.510) um
s/^DIEAREA ( 0 0 ) ( 262980 165240 ) ;/DIEAREA ( 0 0 ) ( 262980 165510 ) ;/
