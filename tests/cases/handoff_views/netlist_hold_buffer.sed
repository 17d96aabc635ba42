# Makes the netlist's first hold buffer a BUFx4. The comparison with the
# final netlist must fail on its line.
# spoils: netlist
# expect: the netlist .* differs from .*fsync.v at line [0-9]*: 'BUFx4_ASAP7_75t_R hold
0,/^ BUFx2_ASAP7_75t_R hold/ s/^ BUFx2_ASAP7_75t_R hold/ BUFx4_ASAP7_75t_R hold/
