# Moves input A of spare_c00_BUFx4_0 from its tie net onto scan_en in a
# copy of the final DEF, as a change list would, while the spare map still
# lists the spare as free. The comparison must then fail on a spare that
# the DEF shows off its tie net.
# spoils: def
# expect: 1 spares listed against their use, such as spare_c00_BUFx4_0 (used in the DEF, used_by '')
s/ ( spare_c00_BUFx4_0 A )//
s/^\(    - scan_en \)(/\1( spare_c00_BUFx4_0 A ) (/
