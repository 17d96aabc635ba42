# RESTORE_CFG is clocked on the falling edge, so a write reaches LOSS_HOLD
# and the run settings in its execute cycle, a cycle early. Only a loss of
# lock in that exact cycle shows it.
# file: cfg_regs.sv
# expect: LOSS_HOLD set, loss in the write's cycle: 0 restores, expected 1
/g_reg_gate/,/\.clk/s/\.clk     (clk)/.clk     (index == 4 ? ~clk : clk)/
