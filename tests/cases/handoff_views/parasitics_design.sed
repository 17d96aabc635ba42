# Gives the SPEF's design another name than the hand-off cell's. The
# comparison must fail on the name.
# spoils: parasitics
# expect: the parasitics .* names .*_block there, not
s/^\*DESIGN "\(.*\)"$/*DESIGN "\1_block"/
