# Layout settings of the corner derivative
# Sourced by flow/settings.tcl when LAYOUT is "corner". The derivative is
# release 3.0's netlist in a square outline, with the receive equalizer on
# the south edge and the LDPC decoder on the east edge (the specification,
# "Corner derivative").

# Outline
# Derived by make outline LAYOUT=corner from release 3.0's netlist at the
# specification's utilization, aspect 1.0, and fixed.
set aspect_ratio 1.0
set frozen_core_width 206.982
set frozen_core_height 207.090

# Memory plan
# Six hold-buffer memories in three facing pairs along the north edge, the
# other three under the pairs' west end, a channel below them, and the
# snapshot memories stacked at the north-east corner, facing west to the
# tap engine. The format is release 3.0's (flow/layouts/release.tcl).
set memory_plan {
    {row hold {0 5} from west top north orients {MY R0}}
    {row hold {6 8} from west top {under 0 gap 10.0} orients {MY R0}}
    {stack snapshot {taps tags} from east top north orients {R0}}
}

# Pins
# South: the equalizer's soft input, taps, verdict, wclk and wrst_n on
# release 3.0's M5 and M7. East and west run across M5 and M7, so their pins
# take the horizontal M4 and M6. The pin order file gives each edge's order.
set pin_order_file flow/pin_order_corner.txt
set pin_edges {south {M5 M7} east {M4 M6} west {M4 M6}}
