# Moves spare_c00_NAND2x1_0 to another place in the spare map. The
# comparison must then fail on its place, which the DEF no longer confirms.
# expect: 1 spares differ from the DEF in cell or place, such as spare_c00_NAND2x1_0
s/^\(spare_c00_NAND2x1_0,[^,]*,\)[^,]*,[^,]*,/\140.000,40.050,/
