t1 and t2: test enables of the hold buffer by channel
=====================================================

In release 1.2 the block's worst slew, 263.7 ps at SS in the sign-off,
sat on the test enable (SE) of a hold-buffer clock gate at the far end of
a long ``test_mode`` branch, and a change list moved the far gates onto
spare buffers. The branches are the placer's: timing-driven global
placement buffers the ``test_mode`` tree through the reset synchronizers'
mode inverters, and each branch to the hold buffer runs along the memory
row and across its memories. The tree stage then moves the write and read
gates to the centres of their registers and the memory gates to the
memories' clock pins, so the far ends of the branches grow again after
placement, and the layout tool's own delay calculation reads their slews
far too low for repair to act.

The placement stage now gives each of the five channels of the row its
own buffer for the gates that the tree stage puts there, and feeds the
buffers in a chain from the ``test_mode`` pin (the flow's guide, "Test
mode in the hold buffer"). t1 and t2 are the same release 1.3 netlist
through the base layers, in builds of their own, at four threads:

====  ========  ================================================================
Run   Commit    Layout
====  ========  ================================================================
t1    0219ec3   The placer's branches, as before
t2    83cbef2   Channel buffers and repeaters, dont-touch
====  ========  ================================================================

The slews come from OpenSTA at SS in the functional mode
(``make test-mode-slews``), on the placement's estimate at the place stage
and on the base stage's own extraction, and from the sign-off's
``electrical`` check of the base (``signoff run signoff/fsync.toml --only
electrical -D stage=base -j 4``, each with its own output folder).
OpenSTA on the sign-off's SPEF of t2 reads the sign-off's figures to the
tenth of a ps.

============================================  =====================  =====================
Figure                                        t1                     t2
============================================  =====================  =====================
Worst at a hold test enable, place (ps)       30.4                   24.5
Worst at a hold test enable, base (ps)        337.5                  143.7
Worst at a hold test enable, sign-off (ps)    341.3                  145.2 (OpenSTA on
                                                                     the sign-off's SPEF)
Worst at a channel buffer input, base (ps)    --                     144.4
Worst at a repeater input, base (ps)          --                     113.4
Worst of the block, sign-off (ps)             341.3, hold read gate  368.6, hunter gate
Pins over 320 ps in the sign-off              5                      5
Setup / hold at base, flow (ps)               +25.2 / +6.1           +12.0 / +6.9
Shift setup at base, flow (ps)                +109.5                 +207.5
Cells / cell area at base (um2)               72,665 / 10,171.4      72,758 / 10,128.4
============================================  =====================  =====================

The sign-off's lines for t1 and t2::

    t1: fail slew/func/SS: 5 pins over; worst u_hold.g_bank[0].g_slice[0].u_read_gate.u_icg/SE 0.3413 ns (at most 0.32)
    t2: fail slew/func/SS: 5 pins over; worst u_hunt.u_match_gate.u_icg/SE 0.3686 ns (at most 0.32)

In t2 the five pins over the limit are the hunter's sum and match gates,
the tap engine's gate, the snapshot taps memory's gate and the buffer that
drives them, all on one placer branch from x 73 um to x 229 um. In t1 the
tree stage's repair had split that branch with three buffers; in t2 it did
not. The two layouts differ only in the test enables, which are held by
case analysis, so the other figures moved through the changed placement
and repair alone.

A third run, t2 without dont-touch, went through the tree stage only: its
repair removed the four repeaters and sized the five channel buffers down
to BUFx2, so the stage keeps them dont-touch.

Not done: the ECO stage of t2 stops on ``eco/001_test_mode_se.eco``, line
11, because the pins that it moves now stand on different channel nets,
so no final stage, change report or GDS was made. The rest of the
``test_mode`` tree is still the placer's and is over the limit in both
runs.
