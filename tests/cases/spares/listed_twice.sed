# Lists spare_c00_INVx2_0 twice in the spare map. The comparison must then
# fail on the repeated row, which a lookup by name would otherwise hide.
# expect: 1 spares listed more than once, such as spare_c00_INVx2_0
/^spare_c00_INVx2_0,/p
