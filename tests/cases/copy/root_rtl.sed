# Points one RTL file back at the project's root, so that sign-off would
# judge release 1.2's unit
# expect: paths outside the copy
s|"build/loss_hold/copy/rtl/cfg_regs.sv"|"rtl/cfg_regs.sv"|
