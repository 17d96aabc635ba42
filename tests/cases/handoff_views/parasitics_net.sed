# Adds 10 pF to the first net's total capacitance in the SPEF. The
# comparison with the final SPEF must fail on its line.
# spoils: parasitics
# expect: the parasitics .* differs from .*fsync.spef at line [0-9]*: '\*D_NET \*1 10\.
0,/^\*D_NET \*1 / s/^\*D_NET \*1 /*D_NET *1 1/
