# Every memory clock gate has its test enable held at 1, so the macros are
# clocked in every cycle.
# file: memory_clock_gate.sv
# expect: with enable 0 and test mode 0
s/\.SE   (test_en)/.SE   (1'b1)/
