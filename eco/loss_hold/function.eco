# LOSS_HOLD, RESTORE_CFG bit 14, and ID 0x46530002
#
# Nets are those of release 1.2's final layout. Where the RTL's net was
# merged by synthesis, the comment names the cone that was traced.

# LOSS_HOLD register
# It joins the clock net of RESTORE_CFG's flip-flops, behind their clock
# gate (enable: the decoder's RESTORE_CFG write or the reset), and the scan
# chain after look_back[5]. net3621 is the wclk reset (its inverse, net5217,
# gates every RESTORE_CFG next state) and _001017_ is req_wdata[14] inverted.
flop SDFHx1 $loss_hold_n clock=u_cfgr.look_back[5]$_SDFF_PP0_ scan=u_cfgr.look_back[5]$_SDFF_PP0_ D=$loss_hold_next
gate NOR2x1 $loss_hold_next at 66.1 24.4 A=net3621 B=_001017_

# Gated loss of lock
# _097098_ makes the inverted restore trigger, (!lock_lost) & (no run
# trigger), for cancel and pending alone; the run count's clear takes
# lock_lost from its own gate. Its A1 moves from !lock_lost to LOSS_HOLD.
gate INVx2 $loss_hold A=$loss_hold_n : _097098_/A1

# Read path of bit 14
# _038844_ is the inverted RESTORE_CFG read select and _045875_ read data
# bit 14 before the response mux.
gate INVx2 $read_data_14_n A=_045875_
gate OAI21x1 $read_data_14 A1=_038844_ A2=$loss_hold_n B=$read_data_14_n : _103201_/B2

# ID bit 0
# _084790_ gives ID bit 0 merged with FRAME_LEN bit 0: (frame_len[0] or
# !select[1]) and select is 1 or 3. A1 takes frame_len[0] and select[1],
# and A2 leaves !select[1] for a constant 0.
gate NOR2x1 $frame_len_0_read A=_000277_ B=_000996_ : _084790_/A1
tie low _084790_/A2

# ID bit 1
# _024845_ is select 1 or 9 and _000998_ is !select[3], so $id_n is the ID
# select inverted. _046097_ is read data bit 1 inverted, and _024702_ the
# read qualifier inverted.
gate NAND2x1 $id_n A=_024845_ B=_000998_
gate OAI21x1 $read_data_1 A1=$id_n A2=_024702_ B=_046097_ : remap18801/B
