# Grows the LEF's macro by one row to the north. The comparison must fail
# on the die.
# spoils: lef
# expect: the die of the LEF .* is (0.000, 0.000) to (209.142, 209.520) um
s/^  SIZE 209.142 BY 209.25 ;$/  SIZE 209.142 BY 209.52 ;/
