# Grows the die of the DEF by one row to the north. The comparison must
# fail on the die.
# spoils: def
# expect: the die of the DEF .* is (0.000, 0.000) to (209.142, 209.520) um
s/^DIEAREA ( 0 0 ) ( 209142 209250 ) ;/DIEAREA ( 0 0 ) ( 209142 209520 ) ;/
