# Puts dec_valid, on the east edge, on M5 instead of M4 in the DEF, in the
# same place. The comparison must fail on the east edge's layer pair.
# spoils: def
# expect: of the DEF .* on the east edge off its layers M4 and M6 in turn, such as dec_valid on M5, not M4
/^    - dec_valid + NET dec_valid /,/;$/ s/+ LAYER M4 /+ LAYER M5 /
