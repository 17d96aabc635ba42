# Hold-buffer clock gates: test enables off the far ends of the test_mode nets
#
# The test enables (SE) of the hold buffer's data clock gates and of two
# memory clock gates sit at the far ends of long test_mode branches, where
# the base had the block's worst slew. Each group below moves onto a spare
# buffer that stands between the branch's driver and the group, so that no
# wire is as long as before. test_mode is held by case analysis in both
# modes, so the change moves timing only through rerouting.

# Read gates of slice 0, fed from the channel at x 68 um
buffer BUFx4 at 68.6 95.6 u_hold.g_bank[0].g_slice[0].u_read_gate.u_icg/SE u_hold.g_bank[1].g_slice[0].u_read_gate.u_icg/SE u_hold.g_bank[2].g_slice[0].u_read_gate.u_icg/SE

# Write gates and memory gates of slice 0 in the west channel
buffer BUFx4 at 68.6 149.6 u_hold.g_bank[0].g_slice[0].g_low.u_even_gate.u_icg/SE u_hold.g_bank[1].g_slice[0].g_low.u_even_gate.u_icg/SE u_hold.g_bank[0].g_slice[0].u_ram_gate.u_icg/SE u_hold.g_bank[1].g_slice[0].u_ram_gate.u_icg/SE

# Read gates of slice 2
buffer BUFx4 at 162.3 112.1 u_hold.g_bank[0].g_slice[2].u_read_gate.u_icg/SE u_hold.g_bank[1].g_slice[2].u_read_gate.u_icg/SE u_hold.g_bank[2].g_slice[2].u_read_gate.u_icg/SE

# Read gates of slice 1, banks 1 and 2
buffer BUFx4 at 115.8 102.9 u_hold.g_bank[1].g_slice[1].u_read_gate.u_icg/SE u_hold.g_bank[2].g_slice[1].u_read_gate.u_icg/SE
