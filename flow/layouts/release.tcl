# Layout settings of release 3.0's outline
# Sourced by flow/settings.tcl when LAYOUT is "release" or unset.

# Outline
# Derived from the specification's targets on the frozen netlist (the
# specification, "Floorplan") and fixed.
set aspect_ratio 1.6
set frozen_core_width 260.820
set frozen_core_height 163.080

# Memory plan
# Laid out in order by the floorplan. A row puts hold-buffer memories, by
# their place in slice and bank order, side by side from a core edge, with
# the orientations in turn: facing pairs across a channel, backs two halos
# apart. A stack puts snapshot memories ("taps", "tags") one under the
# other at a core edge, two halos apart. "top north" is flush with the core's top, and "under N gap G"
# G um under the lowest memory of entry N.
# Release 3.0: the nine hold-buffer memories in one row along the north
# edge, and the snapshot memories stacked under its west end, facing east.
set memory_plan {
    {row hold {0 8} from west top north orients {MY R0}}
    {stack snapshot {taps tags} from west top {under 0 gap 10.0} orients {MY}}
}

# Pins
# Each edge that takes pins, with its two layers, which alternate from pin
# to pin; the pin order file gives the edges' orders.
set pin_order_file flow/pin_order.txt
set pin_edges {south {M5 M7}}
