# Moves scan_en one M5 track east in the LEF. The comparison must fail on
# its place.
# spoils: lef
# expect: of the LEF .* moved from the reference's place, such as scan_en
/^  PIN scan_en$/,/^  END scan_en$/ s/RECT  249.984 0 250.008 0.084 ;/RECT  250.032 0 250.056 0.084 ;/
