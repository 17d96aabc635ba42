r3: release 1.0, make signoff from a clean checkout
===================================================

``make signoff`` ran as one command on a fresh clone of commit d924abc,
the release commit of 1.0 (tag ``v1.0``), with an empty build folder and
the thread counts that the Makefile pins (8 for the layout, 12 cores for
the sign-off). It rebuilt the layout from synthesis to GDS at the frozen
outline, with the inputs buffered at far pins, wrote the whole hand-off set
with the offset table, ran the own checks on the final stage and the whole
sign-off, and then the timing report and the readback of the hand-off
views. The command took 41 min 29 s of wall time, peaking at 13.2 GB, and
ended without error. The sign-off's verdict::

    SIGNOFF PASS fsync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable because the clone stood in a folder with no
locked limits beside it; the commit's limits file is the locked one, and
``goals`` judged the die-area goal. The routed DEF is byte for byte that of
d1.

Report lines
------------

::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed          note: no run toggles the clock sclk
    PASS  crossings    6 of 6 items passed            note: listed with a reason, and not verified: other/wrst_n
    PASS  equiv        6 of 6 items passed            note: compared only with scan_en = 0
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed            note: asap7 has no LVS deck: metal and vias traced to the cells' pins
    PASS  gatesim      20 of 20 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed          worst slew 0.2365 ns (at most 0.32), capacitance 11.23 fF (23.04)
    PASS  slack        36 of 36 items passed          setup_slack_ns=0.028657 hold_slack_ns=0.007672
    PASS  power        4 of 4 items passed            78.28 mW on the run test=workload, mode func, corner TT
    PASS  corners      11 of 11 items passed          note: one set of RC rules serves the slow and the fast corner
    PASS  rtl          7 of 7 items passed            note: 1144 of 32572 compare points rest on 20000 random cycles
    PASS  macros       15 of 15 items passed
    PASS  ir           2 of 2 items passed            drop/VDD 2.0373 %, drop/VSS 1.8699 % (at most 3)
    PASS  drc          3 of 3 items passed            note: the deck ran on 101 of the die's 504 windows
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed            survivors 32, 107, 110 (see the specification, "Verification")
    PASS  clocks       13 of 13 items passed          port_skew/func/SS/wclk 0.01549 ns (at most 0.048225)
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  constrained  19 of 19 items passed          note: timed by set_max_delay alone: frst_n, wrst_n
    PASS  goals        3 of 3 items passed            die_area_um2 47888 (at most 47888)
    PASS  record       17 of 17 items passed          every recorded figure within 2% of runs/signoff.csv

The own checks, run by the same command on the final netlist and DEF::

    scan_shift_test: 16 chains returned the pattern
    four_state_reset_test: 11 control outputs known after reset
    measure: utilization 53.08 %, limit 52 to 54 %
    measure: hold_buffer_area 0.95 % of standard-cell area, limit under 10 %
    measure: slvt_share 4.83 % of cells, limit at most 25 %
    measure: verdict_latency_cycles 8, limit at most 12
    own checks on final: PASS

and the readback of the hand-off views::

    handoff readback: PASS (112 comparisons within 5 ps, 64 bound ports listed)

Figures against r2
------------------

The pin buffers of dd9eae6 are the only change to the layout since r2.

==========================================  ==========  ==========  ==============
Figure                                      r2          r3          Limit
==========================================  ==========  ==========  ==============
Setup slack, every mode and corner          +31.5 ps    +28.7 ps    ≥ 0
Hold slack, every mode and corner           +7.4 ps     +7.7 ps     ≥ 0
Port register skew, wclk at SS              16.2 ps     15.5 ps     48.2 ps
Clock slew at TT                            34.8 ps     32.9 ps     60 ps
Static IR drop, VDD                         2.05%       2.04%       3%
Power on the workload                       78.3 mW     78.3 mW
Placed cells                                75,083      75,105
Standard-cell area                          10,464 um2  10,457 um2
Wire length                                 606,648 um  605,873 um
Utilization                                 53.1%       53.1%       53%
Die area                                    47,888 um2  47,888 um2  47,888 um2
Hold buffers                                1.07%       0.95%       < 10%
SLVT share                                  4.81%       4.83%       ≤ 25%
Netlist verdict latency                     8 cycles    8 cycles    ≤ 12 cycles
==========================================  ==========  ==========  ==============

Margins by mode and corner
--------------------------

Worst slack of the sign-off in ps:

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +28.7     +188.5    +273.9    +21.3    +13.0    +7.7
shift  +155.3    +410.5    +548.1    +21.3    +13.0    +7.7
=====  ========  ========  ========  =======  =======  =======

Worst paths
-----------

From ``make timing-report`` in the same run, on the sign-off's
parasitics. Its func setup at SS reads +30.7 ps against the sign-off's
+28.7 ps, because its timer resolves the port budgets' reference register
differently; its hold slacks equal the sign-off's. Arrivals are late at
launch and early at capture for setup, the reverse for hold, with the 5%
derates; an input port launches at the register that its budget refers
to. Times in ps.

Setup, func at SS:

=  ==================  ===========================================  ================  ======  =======  =====
#  Start               End                                          Class             Launch  Capture  Slack
=  ==================  ===========================================  ================  ======  =======  =====
1  rx_soft[178]        u_rx.part_q[7][4]                            equalizer input   328.0   276.0    +30.7
2  u_rx.word2_q[4]     u_hunt.g_scorer[1].u_scorer.part_q[0][5]     unscheduled wclk  338.9   286.0    +38.5
3  rx_soft[78]         u_rx.part_q[3][4]                            equalizer input   328.0   289.0    +40.7
4  u_hunt.group_q[0]   u_hunt.g_scorer[2].u_scorer.part_q[4][5]     unscheduled wclk  338.8   284.8    +41.2
5  u_rx.word2_q[4]     u_hunt.g_scorer[1].u_scorer.part_q[0][6]     unscheduled wclk  338.9   286.0    +42.3
=  ==================  ===========================================  ================  ======  =======  =====

Hold, func at FF:

=  ============================  ============================  ================  ======  =======  =====
#  Start                         End                           Class             Launch  Capture  Slack
=  ============================  ============================  ================  ======  =======  =====
1  u_synd.shift_sel_shift[0][2]  u_synd.shift_sel_shift[0][4]  within S3         163.1   190.7    +7.7
2  rx_soft[11]                   u_rx.word0_q[11]              equalizer input   167.9   199.0    +8.0
3  u_synd.shift_sel_shift[3][0]  u_synd.stage_block[23]        within S3         166.4   191.3    +8.1
4  u_synd.acc[9][54]             u_synd.acc[5][60]             unscheduled wclk  164.5   191.0    +8.4
5  u_synd.acc[3][73]             u_synd.acc[7][73]             unscheduled wclk  162.2   189.8    +8.5
=  ============================  ============================  ================  ======  =======  =====

The worst path of each group and interface:

===================  ===========  =========
Class                Setup, SS    Hold, FF
===================  ===========  =========
Equalizer input      +30.7        +8.0
Unscheduled wclk     +38.5        +8.4
Into and out of S3   +164.1 and   +7.7
                     +96.3
Into and out of S4   +214.3 and   +12.4
                     +146.9
Into and out of S1   +330.6 and   +25.1 and
                     +650.1       +124.9
Into and out of S2   +544.5 and   +40.4 and
                     +517.6       +138.0
Decoder output       +104.9       +28.7
Taps and verdict     +98.6        +43.0
Fabric stream        +146.1       +56.2
Configuration path   +469.7       +15.5
Crossings            +619.9       no check
Resets               +714.6       no check
===================  ===========  =========

As in r2, setup is limited by the equalizer's input, whose bits pass about
ten adder stages before ``u_rx.part_q`` inside the 390 ps input budget,
and then by the hunter's scorer sums. Hold is what repair left a few ps
above its 5 ps margin, in S3's staging shifts, at the soft input and in
the syndrome accumulators. The run record of r2 says what would change
first for a faster wclk.

Readback of the hand-off views
------------------------------

The largest difference of model against flat timing in each group, in ps
(the tolerance is 5 ps):

=====  ===================  ==========  ======  ======
Mode   Interface            Check       SS      FF
=====  ===================  ==========  ======  ======
func   equalizer input      setup       +1.9    +1.5
func   equalizer input      hold        −2.3    −0.8
func   decoder output       late        −2.2    −0.6
func   decoder output       early       −0.4    +0.2
func   taps/verdict output  late        −2.1    −0.7
func   taps/verdict output  early       +0.2    +0.3
func   fabric stream        setup       +1.1    +0.6
func   fabric stream        hold        −2.4    −1.1
func   fabric stream        late        −1.6    −0.4
func   fabric stream        early       +0.9    +0.7
shift  scan ports           setup       0.0     0.0
shift  scan ports           hold        −2.9    −1.0
shift  scan ports           late        −2.1    −0.8
shift  scan ports           early       +0.2    +0.1
=====  ===================  ==========  ======  ======

The 64 ports that only ``set_max_delay -ignore_clock_latency`` bounds are
listed, not compared ("Hand-off readback of r2 and d1").

Every SDC command of the plain files matched its objects. The flat
sessions' ``check_setup`` does report unconstrained endpoints, the same
ones under the committed constraints, which the readback therefore lets
pass: in func 20, the SI pins of the 16 chains' first flip-flops, whose
check ``scan_en`` at 0 turns off, and the D pins of the four reset
synchronizers' first stages, which only ``set_max_delay`` bounds; in shift
247, the D pins that the input ports and the two reset paths feed
(``u_rx.word0_q``, ``u_rx.part_q``, ``u_rx.invalid0_q``, the path resets'
first stages and the four synchronizers), whose check ``scan_en`` at 1
turns off. An integrator's timer will list them too.

Offset table
------------

From the hand-off offset table, with the unscheduled wclk registers as
reference (9,770 sinks), in ps:

=====  ==============================================================================  ====  ==========  ==========  ======
Group  Path                                                                            Plan  Offset, SS  Offset, FF  Result
=====  ==============================================================================  ====  ==========  ==========  ======
S1     Hold-buffer memories: read data to the tap engine, write data and address in    −75   −82.1       −43.3       PASS
S2     Snapshot memories: stored taps and tags out, new sets in                        −75   −78.2       −46.2       PASS
S3     Syndrome checker staging and shift select, into the rotation and accumulation   0     −6.5        −4.5        PASS
S4     Hunter state and offset, to the scorers' group select and the shifter           0     +7.3        +4.6        PASS
=====  ==============================================================================  ====  ==========  ==========  ======

The unscheduled mean arrival is 302.4 ps at SS and 179.2 ps at FF, the
latest sink 318.6 ps at SS (limit 350) and 190.1 ps at FF, and the
unscheduled skew 27.0 ps at SS and 18.8 ps at FF (limit 80).

Not checked
-----------

The DRC deck ran on a fifth of the die's windows, as the sign-off does at
this size. The macros are black boxes with typical-only timing, so their
paths, power and IR drop are estimates. The lock comparison was not
applicable in the clone's folder. The hand-off GDS was not compared with
the LEF, and the models were not used in a real top.

The picture below is drawn by ``scripts/layout_picture.py`` from r3's
routed DEF.

.. image:: route_r3_layout.png
   :width: 480
