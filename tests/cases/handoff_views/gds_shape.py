# Deletes the first M4 shape (40/0) of the GDS's top cell. The comparison
# with the final GDS must fail on the shapes.
# spoils: layout
# expect: the GDS's cells or shapes .* differ from the final GDS's .* 40/0 holds [0-9]* shapes, not


def spoil(layout):
    shapes = layout.top_cell().shapes(layout.find_layer(40, 0))
    shapes.erase(next(iter(shapes.each())))
