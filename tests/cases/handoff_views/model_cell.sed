# Gives the cell of the functional model at SS another name than the
# hand-off cell's. The comparison must fail on the name.
# spoils: model
# expect: the model .*_SS.lib holds the cells .*_block, not
s/^  cell ("\(.*\)") {$/  cell ("\1_block") {/
