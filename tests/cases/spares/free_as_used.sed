# Gives the free spare_c00_BUFx4_1 a change list line. The comparison must
# then fail on a spare that the map lists as used while the DEF keeps it
# on its tie net.
# expect: spare_c00_BUFx4_1 (unused in the DEF, used_by 'eco/spare_case.eco:3')
s/^\(spare_c00_BUFx4_1,.*,\)$/\1eco\/spare_case.eco:3/
