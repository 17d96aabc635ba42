# Drops spare_c00_NOR2x1_1 from the spare map. The comparison must then
# fail on a spare that only the DEF holds.
# expect: 1 spares only in the DEF, not in the spare table, such as spare_c00_NOR2x1_1
/^spare_c00_NOR2x1_1,/d
