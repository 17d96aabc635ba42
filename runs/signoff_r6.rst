r5 to r7: release 1.1, the memories and data registers clocked on access
========================================================================

r5 ran ``make signoff SIGNOFF_FLAGS=--record`` on 9655e69 in the working
build, and its figures went into runs/signoff.csv with the release commit
2bf553e. r6 ran ``make signoff`` as one command on a fresh
clone of 2bf553e with an empty build folder and the thread counts that the
Makefile pins (8 for the layout, 12 cores for the sign-off). It rebuilt the
layout from synthesis to GDS at the frozen outline, wrote the hand-off set
with the offset table, ran the own checks on the final stage and the whole
sign-off, and then the timing report and the readback of the hand-off
views. The command took 23 min 6 s of wall time, peaking at 13.5 GB in one
process, and ended without error. r6's routed DEF is the same as r5's, and every figure
below is the same in both. The sign-off's verdict::

    SIGNOFF PASS fsync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable because the clone stood in a folder with no
locked limits beside it; the commit's limits file and testbench are the
locked ones, and r5, in the working tree beside them, passed ``lock``.

r7: the release commit
----------------------

CI failed on 2bf553e, in the floorplan check of the stitched placement
(utilization 51.49% against 53 +/- 1, with the later stages' growth left
out). Commit 5cf2b2d changed that check alone, and CI then passed on a
clean clone in 6.5 min. r7 ran ``make signoff`` on a fresh clone of
5cf2b2d in the same way as r6, in 23 min 45 s, with the same verdict,
record check (17 of 17), own checks and readback; its routed DEF and offset
table equal r6's. 5cf2b2d is release 1.1.

Report lines
------------

::

    PASS  size         2 of 2 items passed            synth_cells=64871
    PASS  bench        15 of 15 items passed          note: no run toggles the clock sclk
    PASS  equiv        6 of 6 items passed            note: compared only with scan_en = 0
    PASS  electrical   13 of 13 items passed          worst slew 0.2651 ns at a data gate's SE pin (at most 0.32)
    PASS  slack        36 of 36 items passed          setup_slack_ns=0.019454 hold_slack_ns=0.007319
    PASS  power        4 of 4 items passed            49.12 mW on the run test=workload, mode func, corner TT
    PASS  rtl          7 of 7 items passed            note: 1141 of 32583 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed            drop/VDD 0.640 %, drop/VSS 0.541 % (at most 3)
    PASS  drc          3 of 3 items passed            note: the deck ran on 101 of the die's 504 windows
    PASS  mutants      2 of 2 items passed            30 of 30 and 18 of 20 caught; survivors 107, 110
    PASS  clocks       13 of 13 items passed          port_skew/func/SS/wclk 0.02497 ns (at most 0.048225)
    PASS  goals        3 of 3 items passed            die_area_um2 47888 (at most 47888)
    PASS  record       17 of 17 items passed          every recorded figure within 2% of runs/signoff.csv

The other checks (design, structure, crossings, placement, coverage, grid, macros, lvs,
parasitics, corners, gatesim, routing, exceptions, sdc, constrained) passed
as in r3. The own checks and the readback::

    scan_shift_test: 16 chains returned the pattern
    four_state_reset_test: PASS
    measure: utilization 52.17 %, limit 52 to 54 %
    measure: hold_buffer_area 1.50 % of standard-cell area, limit under 10 %
    measure: slvt_share 11.50 % of cells, limit at most 25 %
    measure: verdict_latency_cycles 8, limit at most 12
    own checks on final: PASS
    handoff readback: PASS (112 comparisons within 5 ps, 64 bound ports listed)

Power
-----

The sign-off's power check of r3 (release 1.0, the same figures as run
e1) against r6, on the workload at TT, in mW, with the saving that the
specification's power plan predicted from e1's activity:

==========================  ========  ========  ========  =====================================
Figure                      1.0 (r3)  1.1 (r6)  Change    Predicted
==========================  ========  ========  ========  =====================================
Power                       78.28     49.12     −29.16    about −28
Internal                    46.56     18.60     −27.96
Switching                   10.24     9.00      −1.23
Leakage                     1.48      1.52      +0.04     unchanged
Clock network               4.77      3.77      −1.00
Sequential                  12.19     10.06     −2.13
Combinational               9.08      8.44      −0.63
Macros (with 20.0 added)    52.24     26.85     −25.39    −25.48
==========================  ========  ========  ========  =====================================

By unit (Liberty views only, without the 20.0 mW that the specification
adds for the macros):

==========================  ========  ========  ========
Unit                        1.0 (r3)  1.1 (r6)  Change
==========================  ========  ========  ========
Hold buffer                 30.08     8.10      −21.98
Outside the units           13.83     12.13     −1.71
Snapshot store              5.93      0.37      −5.57
Syndrome checker            4.65      4.70      +0.05
Input capture               1.36      1.39      +0.03
Hunter                      0.70      0.70      0.00
Tap engine                  0.59      0.60      +0.00
Aligner                     0.43      0.45      +0.01
All                         58.28     29.12     −29.16
==========================  ========  ========  ========

``make power-plan`` on r6's activity shows each macro's clock edges equal
to its accesses (bank 0 22.2%, bank 1 19.7%, bank 2 21.0%, snapshot
0.15% of the cycles), so the macros draw 5.35 mW of internal power
against the plan's 5.28 mW; the small difference is the macros' signal
pins. The write data now draws 0.46 mW and the read data 0.25 mW, against
1.45 and 1.49 mW, a saving of 2.22 mW against the plan's bound of
2.52 mW, since part of a gated flip-flop's internal power comes with its
loads. The plan counted neither the clock buffers that now sit behind the
data gates and stop with them (the clock network's −1.00 mW) nor the
2,304 enable multiplexers that the gates replace (most of the
combinational −0.63 mW), which is why the whole saving is about 1 mW over
the prediction. Leakage grows by the 32 new gates.

Memory clock gates
------------------

From ``make timing-report`` in the same run, on the sign-off's parasitics::

    func SS memory clock pins: 11 behind their own gates, rising slew 33.8 to 34.3 ps
    func FF memory clock pins: 11 behind their own gates, rising slew 16.5 to 17.2 ps

The memory gates' enables have +444.9 ps of clock gating setup slack at SS
(``u_hold.g_bank[0].g_slice[0].ce_q`` to its gate) and +112.0 ps of hold at
FF; the data-register gates +169.5 ps and +88.3 ps. Hold into the memories
at FF is +21.7 ps (S1) and +48.5 ps (S2).

Offset table
------------

From the hand-off offset table, with the unscheduled wclk registers as
reference (9,770 sinks), in ps:

=====  ==============================================================================  ====  ==========  ==========  ======
Group  Path                                                                            Plan  Offset, SS  Offset, FF  Result
=====  ==============================================================================  ====  ==========  ==========  ======
S1     Hold-buffer memories: read data to the tap engine, write data and address in    −75   −79.1       −46.8       PASS
S2     Snapshot memories: stored taps and tags out, new sets in                        −75   −80.3       −42.9       PASS
S3     Syndrome checker staging and shift select, into the rotation and accumulation   0     −0.3        −3.2        PASS
S4     Hunter state and offset, to the scorers' group select and the shifter           0     +1.0        −2.9        PASS
=====  ==============================================================================  ====  ==========  ==========  ======

The unscheduled mean arrival is 304.6 ps at SS and 182.7 ps at FF, the
latest sink 334.6 ps at SS (limit 350) and 204.1 ps at FF, and the
unscheduled skew 49.1 ps at SS and 33.8 ps at FF (limit 80). Against r3
the latest sink is 16 ps later and the skew 22 ps wider: the 21 data
gates add a gated branch each, which the tree builder balances with the
free branches only coarsely. The tree stage logged S1 −75.8, S2 −77.9,
S3 −2.1 and S4 −0.5 ps, and the offset table on its database repeated
them within 1.7 ps.

Figures against release 1.0
---------------------------

==========================================  ==========  ==========  ==============
Figure                                      r3 (1.0)    r6 (1.1)    Limit
==========================================  ==========  ==========  ==============
Setup slack, every mode and corner          +28.7 ps    +19.5 ps    ≥ 0
Hold slack, every mode and corner           +7.7 ps     +7.3 ps     ≥ 0
Port register skew, wclk at SS              15.5 ps     25.0 ps     48.2 ps
Clock slew at TT                            32.9 ps     33.3 ps     60 ps
Static IR drop, VDD                         2.04%       0.64%       3%
Power on the workload                       78.3 mW     49.1 mW
Synthesized cells                           68,624      64,871
Placed cells                                75,105      71,839
Standard-cell area                          10,457 um2  10,032 um2
Utilization                                 53.1%       52.2%       52 to 54%
Hold buffers                                0.95%       1.50%       < 10%
SLVT share                                  4.83%       11.50%      ≤ 25%
Netlist verdict latency                     8 cycles    8 cycles    ≤ 12 cycles
==========================================  ==========  ==========  ==============

The cell count falls by 3,266: the gates replace the 2,304 enable
multiplexers of the data registers, and 32 gates and about 130 more tree
buffers come in. Utilization falls with it to 52.2%, inside the 52 to 54%
of the own check but near its floor. Setup is limited, as in r3, by the
equalizer's input into ``u_rx.part_q`` inside the 390 ps budget (+21.4 ps
in the timing report, +19.5 ps in the sign-off) and then by the syndrome
checker's count; the new layout put two hold buffers on that input's wire.
Synthesis of the smaller netlist chose more SLVT cells. (Corrected in
runs/signoff_r11.rst: synthesis gives 3.98% SLVT in 1.1 and 1.2 alike, and
the share is set by placement and the tree stage's repair.)

Worst slack of the sign-off in ps:

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +19.5     +182.3    +265.9    +18.5    +12.2    +7.3
shift  +203.8    +431.0    +553.7    +20.9    +12.2    +7.3
=====  ========  ========  ========  =======  =======  =======

Readback
--------

The largest model-against-flat difference was −1.7 ps (``scan_in[15]``
hold in shift at SS, the port that failed in r4); every functional
interface stayed within 1.4 ps. The flat sessions list the same 20 (func)
and 247 (shift) unconstrained endpoints as in r3.

Not checked
-----------

The DRC deck ran on a fifth of the die's windows, as the sign-off does at
this size. The macros are black boxes with typical-only views, so their
paths, power and IR drop are estimates, and so is the power saving, which
rests on the views charging each clock edge. The hand-off GDS was not
compared with the LEF, and the models were not used in a real top.

The picture is drawn by ``scripts/layout_picture.py`` from the routed DEF,
with the memory clock gates in cyan and the other clock gates in white.

.. image:: route_r6_layout.png
