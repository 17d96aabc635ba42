# Moves scan_en, on the west edge, one M4 track north in the LEF. The
# comparison must fail on its place.
# spoils: lef
# expect: of the LEF .* moved from the reference's place, such as scan_en
/^  PIN scan_en$/,/^  END scan_en$/ s/RECT  0 20.064 0.084 20.088 ;/RECT  0 20.112 0.084 20.136 ;/
