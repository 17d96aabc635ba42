# Writes the LEF's width with a 1 in front, so that the abstract is 1000 um
# wider than the final DEF's die. The comparison must fail on the die.
# spoils: lef
# expect: the die of the LEF .* is (0.000, 0.000) to (1[0-9.]*, [0-9.]*) um, the final DEF (.*)'s
s/^  SIZE \([0-9.]*\) BY /  SIZE 1\1 BY /
