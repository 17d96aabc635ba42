# Every memory clock gate takes the inverted clock, so each macro is clocked
# half a cycle late.
# file: memory_clock_gate.sv
# expect: with enable 1 and test mode 0
s/\.CLK  (clk)/.CLK  (~clk)/
