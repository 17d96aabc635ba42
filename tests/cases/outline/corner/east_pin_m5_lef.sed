# Puts dec_start, on the east edge, on M5 instead of M6 in the LEF, in the
# same place. The comparison must fail on the east edge's layer pair.
# spoils: lef
# expect: of the LEF .* on the east edge off its layers M4 and M6 in turn, such as dec_start on M5, not M6
/^  PIN dec_start$/,/^  END dec_start$/ s/LAYER M6 ;/LAYER M5 ;/
