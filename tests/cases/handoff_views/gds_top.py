# Gives the GDS's top cell another name than the hand-off cell's. The
# comparison must fail on the top cell.
# spoils: layout
# expect: the GDS .* has the top cells \['.*_block'\], not


def spoil(layout):
    top = layout.top_cell()
    top.name = f"{top.name}_block"
