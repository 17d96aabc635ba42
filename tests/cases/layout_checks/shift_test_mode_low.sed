# Spoils the shift constraints: holds test_mode at 0, so that the clock
# muxes select wclk and fclk, which shift does not define, and no scan
# flip-flop is clocked by sclk.
# mode: shift
# expect: unconstrained endpoints in shift
s/^set_case_analysis 1 \[get_ports test_mode\]/set_case_analysis 0 [get_ports test_mode]/
