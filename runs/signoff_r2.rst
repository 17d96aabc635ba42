r2: make signoff from a clean checkout
======================================

``make signoff`` ran as one command on a fresh clone of commit e7b01e4,
with an empty build folder and the thread counts that the Makefile pins (8
for the layout, 12 cores for the sign-off). It rebuilt synthesis, the
floorplan at the frozen outline, scan, the power grid, placement, the clock
tree, routing, fill and the GDS, wrote the hand-off views, ran the own
checks and the offset table on the final stage, and then the whole
sign-off. The command took 35 min 55 s of wall time (the layout to GDS
about 2.5 min, the sign-off 33 min), peaking at 13.3 GB, and ended::

    SIGNOFF PASS fsync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable because the clone stood in a folder with no
locked limits beside it; the limits file of the commit is the locked one,
die-area goal included, and ``goals`` judged that goal. The routed DEF and
GDS are byte for byte those of r1, so every figure below equals r1's.

Report lines
------------

::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed          note: no run toggles the clock sclk
    PASS  placement    4 of 4 items passed
    PASS  crossings    6 of 6 items passed            note: listed with a reason, and not verified: other/wrst_n
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed            note: compared only with scan_en = 0
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed            note: asap7 has no LVS deck: metal and vias traced to the cells' pins
    PASS  gatesim      20 of 20 items passed
    PASS  macros       15 of 15 items passed
    PASS  electrical   13 of 13 items passed          worst slew 0.2679 ns (at most 0.32), capacitance 11.28 fF (23.04)
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed          setup_slack_ns=0.031526 hold_slack_ns=0.007422
    PASS  corners      11 of 11 items passed          note: one set of RC rules serves the slow and the fast corner
    PASS  power        4 of 4 items passed            78.33 mW on the run test=workload, mode func, corner TT
    PASS  rtl          7 of 7 items passed            note: 1140 of 32572 compare points rest on 20000 random cycles
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed            note: the deck ran on 101 of the die's 504 windows
    PASS  ir           2 of 2 items passed            drop/VDD 2.0546 %, drop/VSS 1.8699 % (at most 3)
    PASS  mutants      2 of 2 items passed            survivors 32, 107, 110 (see the specification, "Verification")
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       13 of 13 items passed          port_skew/func/SS/wclk 0.016179 ns (at most 0.048225)
    PASS  sdc          24 of 24 items passed
    PASS  constrained  19 of 19 items passed          note: timed by set_max_delay alone: frst_n, wrst_n
    PASS  goals        3 of 3 items passed            die_area_um2 47888 (at most 47888)
    PASS  record       17 of 17 items passed          every recorded figure within 2% of runs/signoff.csv

The own checks, run by the same command on the final netlist and DEF::

    scan_shift_test: 16 chains returned the pattern
    four_state_reset_test: 11 control outputs known after reset
    measure: utilization 53.10 %, limit 52 to 54 %
    measure: hold_buffer_area 1.07 % of standard-cell area, limit under 10 %
    measure: slvt_share 4.81 % of cells, limit at most 25 %
    measure: verdict_latency_cycles 8, limit at most 12
    own checks on final: PASS

Figures against r1
------------------

The record check compared the 15 figures of runs/signoff.csv, which r1
wrote, and found each equal. The others compare as follows.

==========================================  ==========  ==========  ==============
Figure                                      r1          r2          Limit
==========================================  ==========  ==========  ==============
Setup slack, every mode and corner          +31.5 ps    +31.5 ps    ≥ 0
Hold slack, every mode and corner           +7.4 ps     +7.4 ps     ≥ 0
Port register skew, wclk at SS              16.2 ps     16.2 ps     48.2 ps
Clock slew at TT                            34.8 ps     34.8 ps     60 ps
Static IR drop, VDD                         2.05%       2.05%       3%
Power on the workload                       78.3 mW     78.3 mW
Placed cells                                75,083      75,083
Utilization                                 53.1%       53.1%       53%
Die area                                    47,888 um2  47,888 um2  47,888 um2
Hold buffers                                1.07%       1.07%       < 10%
SLVT share                                  4.81%       4.81%       ≤ 25%
Netlist verdict latency                     8 cycles    8 cycles    ≤ 12 cycles
==========================================  ==========  ==========  ==============

Margins by mode and corner
--------------------------

Worst slack of the sign-off in ps:

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +31.5     +192.1    +276.1    +20.5    +12.9    +7.4
shift  +164.1    +416.3    +543.5    +20.5    +12.9    +7.4
=====  ========  ========  ========  =======  =======  =======

Worst paths
-----------

``make timing-report``, which ``make signoff`` now runs after the
sign-off, timed the same layout on the sign-off's parasitics, one mode and
corner a session. Its worst hold slacks equal the sign-off's, and its func
setup reads +34.4 ps at SS against the sign-off's +31.5 ps, because its
timer resolves the port budgets' reference register differently. The five
worst paths are those of the sign-off's reports, in the same order.
Arrivals are the clock's at the launch and capture registers, late at
launch and early at capture for setup and the reverse for hold, with the
5% derates; an input port launches at the register that its budget refers
to. Times in ps.

Setup, func at SS:

=  ============  ===================  ===============  ======  =======  =====
#  Start         End                  Class            Launch  Capture  Slack
=  ============  ===================  ===============  ======  =======  =====
1  rx_soft[106]  u_rx.part_q[4][4]    equalizer input  330.7   284.9    +34.4
2  rx_soft[149]  u_rx.part_q[6][4]    equalizer input  330.7   285.9    +34.6
3  rx_soft[60]   u_rx.part_q[2][4]    equalizer input  330.7   292.3    +35.4
4  rx_soft[30]   u_rx.part_q[1][3]    equalizer input  330.7   292.6    +36.0
5  rx_soft[92]   u_rx.part_q[3][3]    equalizer input  330.7   291.1    +36.2
=  ============  ===================  ===============  ======  =======  =====

Hold, func at FF:

=  ============================  ========================  ================  ======  =======  =====
#  Start                         End                       Class             Launch  Capture  Slack
=  ============================  ========================  ================  ======  =======  =====
1  u_synd.stage_block[161]       u_synd.stage_block[160]   within S3         169.8   195.8    +7.4
2  u_synd.stage_block[169]       u_synd.stage_block[34]    within S3         169.7   197.8    +7.6
3  u_synd.shift_sel_shift[3][0]  u_synd.stage_block[23]    within S3         171.3   196.6    +8.1
4  u_hunt.group_q[0]             u_rx.word2_q[35]          unscheduled wclk  178.1   205.2    +8.1
5  u_synd.stage_block[7]         u_synd.stage_block[248]   within S3         171.7   197.7    +8.6
=  ============================  ========================  ================  ======  =======  =====

The worst path of each group and interface, in ps:

===================  ===========  =========
Class                Setup, SS    Hold, FF
===================  ===========  =========
Equalizer input      +34.4        +20.9
Unscheduled wclk     +41.4        +8.1
Into and out of S3   +141.8 and   +7.4
                     +100.8
Into and out of S4   +216.8 and   +12.4
                     +147.6
Into and out of S1   +386.7 and   +23.0 and
                     +635.0       +118.4
Into and out of S2   +541.3 and   +36.5 and
                     +499.1       +135.3
Decoder output       +106.1       +37.7
Taps and verdict     +108.8       +37.6
Fabric stream        +161.3       +42.1
Configuration path   +467.9       +15.7
Crossings            +595.8       no check
Resets               +723.9       no check
===================  ===========  =========

Setup is limited by the equalizer's input. Each ``rx_soft`` bit passes
about ten adder stages of the first partial sums before ``u_rx.part_q``,
inside the specification's 390 ps input budget. Next come the hunter's
scorer sums (``u_rx.word0_q`` into ``u_hunt.g_scorer[*].part_q``, +41.4 ps),
which sit behind a clock gate. Every scheduled group keeps over 100 ps on
its setup paths, so the schedule itself does not bind. Hold is limited by
the syndrome checker's direct shifts between staging registers in S3 and by
the hunter's select into the input registers, each a few ps above the
repair's margin, which is what hold repair leaves and no structural limit.

If a faster wclk were asked for, the first change would be to clock the 48
``u_rx.part_q`` registers about 35 ps late as a fifth group, since their
outgoing paths keep about 105 ps at SS, and to buffer the hold into them
(15.8 ps at FF today). The other way is a register on ``rx_soft`` ahead of
the adders, which costs one cycle of the 12-cycle verdict budget (8 used).
Either way the scorer sums bind next, about 40 ps later, so the period
could come down to about 925 ps with the 390 ps input budget unchanged.
The port budgets are the specification's, so a faster clock also shrinks
what the equalizer and decoder get unless their budgets are set anew.

Offset table
------------

From ``make skew-table`` on the final stage, with the unscheduled wclk
registers as reference (9,770 sinks), in ps:

=====  ==============================================================================  ====  ==========  ==========  ======
Group  Path                                                                            Plan  Offset, SS  Offset, FF  Result
=====  ==============================================================================  ====  ==========  ==========  ======
S1     Hold-buffer memories: read data to the tap engine, write data and address in    −75   −77.9       −41.8       PASS
S2     Snapshot memories: stored taps and tags out, new sets in                        −75   −72.8       −45.2       PASS
S3     Syndrome checker staging and shift select, into the rotation and accumulation   0     −3.5        −1.9        PASS
S4     Hunter state and offset, to the scorers' group select and the shifter           0     +4.5        +2.3        PASS
=====  ==============================================================================  ====  ==========  ==========  ======

The unscheduled mean arrival is 304.4 ps at SS and 182.9 ps at FF, the
latest sink 319.9 ps at SS (limit 350) and 192.0 ps at FF, and the
unscheduled skew 27.4 ps at SS and 18.8 ps at FF (limit 80).

Not checked
-----------

The DRC deck ran on a fifth of the die's windows, as the sign-off does at
this size. The macros are black boxes with typical-only timing, so their
paths, power and IR drop are estimates. The lock comparison was not
applicable in the clone's folder.

.. image:: route_r1_layout.png
   :width: 480
