# Gives the netlist's module another name than the hand-off cell's. The
# comparison must fail on the name.
# spoils: netlist
# expect: the netlist .* names .*_block there, not
s/^module \([a-z_]*\) (/module \1_block (/
