# Widens the LEF's macro by one M7 track. The comparison must fail on the
# die.
# spoils: lef
# expect: the die of the LEF .* is (0.000, 0.000) to (263.044, 165.240) um
s/^  SIZE 262.98 BY 165.24 ;$/  SIZE 263.044 BY 165.24 ;/
