# Gives the LEF's macro another name than the hand-off cell's. The
# comparison must fail on the name.
# spoils: lef
# expect: the LEF .* names .*_block in MACRO, not
s/^MACRO \(.*\)$/MACRO \1_block/
