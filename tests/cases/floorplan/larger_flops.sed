# Gives every LVT and RVT scan flip-flop of a placed DEF the largest drive,
# as a netlist that outgrew the frozen outline would. The floorplan check
# must then fail on utilization.
# Fails on: utilization
/^ *- /s/ SDFHx1_ASAP7_75t_\([LR]\) / SDFHx4_ASAP7_75t_\1 /
