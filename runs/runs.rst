Runs
====

Every run is of the whole block at the slow corner (SS) unless a column
says otherwise. The slacks of r1 to r3 and d1 are the sign-off's, with
extracted parasitics. The DRC column counts the router's markers, and the
sign-off's deck, which ran on r1 to r3, found none either. Timing before the clock tree uses ideal clocks, the scan
flip-flops and clock gates, 5% derates and 29 ps of setup uncertainty.

=====  ========  ==============  ============  ========  ========  ==========  =========  =====  ============  ==================================
Run    Commit    SCORED_OFFSETS  Stage         WNS, ps   TNS, ps   Hold, ps    Overflow   DRC    Area, um2     Decided
=====  ========  ==============  ============  ========  ========  ==========  =========  =====  ============  ==================================
p1     fce3617*  32              placement     +30.0     0         not run     not run    not    10,912.9      16 offsets, the size nearest
                                                                                                  run                 the plan
p2     fce3617   16              placement     +26.7     0         not run     not run    not    10,069.0      first skew-group analysis
                                                                                                  run
p3     b51ff54   16              placement     +19.5     0         not run     not run    not    10,087.0      S3 and S4 on the tree's mean;
                                                                                                  run                 scan stitch takes CKINV buffers
r1     c0c197a   16              routed,       +31.5     0         +7.4 (FF)   0          0      10,464.2      the schedule and the routed flow;
                                 sign-off                                                                      see cts_r1, shift_r1, signoff_r1
r2     e7b01e4   16              routed,       +31.5     0         +7.4 (FF)   0          0      10,464.2      make signoff from a clean checkout
                                 sign-off                                                                      passes; see signoff_r2
d1     88a66bc+  16              routed,       +28.7     0         +7.7 (FF)   0          0      10,456.9      pin buffers on far inputs; see
                                 slack only                                                                    handoff_readback
r3     d924abc   16              routed,       +28.7     0         +7.7 (FF)   0          0      10,456.9      release 1.0: make signoff passes with
                                 sign-off                                                                      the views read back; see signoff_r3
e1     f9c94e4   16              routed,       not run   not run   not run     0          0      10,456.9      1.0 rebuilt: power check, memory gates
                                 power only                                                                    put on its tree; see power_plan_e1
g1     5dfcd8f+  16              routed,       +17.9     0         +7.5 (FF)   0          0      10,030.2      memory and data-register gates; slack,
                                 slack only                                                                    clocks, power and IR pass; see signoff_r4
r4     b8e31ef   16              routed,       +17.9     0         +7.5 (FF)   0          0      10,030.2      sign-off passes, readback fails on a
                                 sign-off                                                                      lost pin buffer; see signoff_r4
r5     9655e69   16              routed,       +19.5     0         +7.3 (FF)   0          0      10,031.7      pin buffers kept; passes, figures
                                 sign-off                                                                      recorded; see signoff_r6
r6     2bf553e   16              routed,       +19.5     0         +7.3 (FF)   0          0      10,031.7      make signoff passes, 49.1 mW against
                                 sign-off                                                                      78.3 mW; CI fails; see signoff_r6
r7     5cf2b2d   16              routed,       +19.5     0         +7.3 (FF)   0          0      10,031.7      release 1.1: floorplan check fixed,
                                 sign-off                                                                      same layout as r6; see signoff_r6
r8     299a970+  16              routed,       +21.8     0         +8.7 (FF)   0          0      10,212.4      release 1.2 content: spares, base and
                                 sign-off                                                                      ECO stages, frozen passes; signoff_r8
r9     299a970   16              routed,       +21.8     0         +8.7 (FF)   0          0      10,212.4      release 1.2: clean checkout, same DEF
                                 sign-off                                                                      as r8, record 17 of 17; signoff_r8
r10    70c2122   16              routed,       +21.8     0         +8.7 (FF)   0          0      10,212.4      release 1.2 on a new machine: DEFs
                                 sign-off                                                                      equal the recorded sums; signoff_r11
r11    860817b+  16              change of     +21.7     0         +8.3 (FF)   0          0      10,212.4      release 1.3 content: LOSS_HOLD on
                                 function,                                                                     spares, fsync_eco passes, figures
                                 sign-off                                                                      recorded; signoff_r11
r12    b876cde   16              change of     +21.7     0         +8.3 (FF)   0          0      10,212.4      release 1.3: clean checkout, both
                                 function,                                                                     configurations pass, same DEFs as
                                 sign-off                                                                      r10 and r11; signoff_r11
t1     0219ec3   16              routed base,  +25.2     0         +6.1 (FF)   0          0      10,171.4      release 1.3 netlist at four threads:
                                 flow figures                                                                  341.3 ps at a hold test enable
t2     83cbef2   16              routed base,  +12.0     0         +6.9 (FF)   0          0      10,128.4      test_mode buffered by channel: 145.2
                                 flow figures                                                                  ps there; see test_mode_t1
c16    949b36d+  16              tree stage,   +15.1     0         +6.8 (FF)   not run    not    8,052.2       recovered checker: 49,909 instances
                                 flow figures                                             run                  after the tree; see size_c1
c32    949b36d+  32              tree stage,   +18.6     0         +6.0 (FF)   not run    not    9,142.0       57,083 instances: 16 stays; see
                                 flow figures                                             run                  size_c1
p4     49125ec+  16              placement     +22.8     0         not run     not run    not    7,834.8       skew analysis of release 2.0: plan
                                                                                          run                  unchanged; see the specification
r13    5e2c7c6   16              routed,       +34.7     0         +8.8 (FF)   0          0      8,181.4       release 2.0 content: clean checkout,
                                 sign-off                                                                      SIGNOFF PASS, 51,505 instances;
                                                                                                               signoff_r13
f1     6a594fe+  16              routed, at    −53.0     −4,892    +8.8 (FF)   0          not    8,181.4       release 2.0 at 876.8 ps: 279
                                 876.8 ps,                                                run                  endpoints fail in five classes,
                                 timing only                                                                   no loop; see grade_f1
f2     6a594fe+  16              placement,    −64.9     not run   not run     not run    not    7,834.8       p4 at 876.8 ps: 270 endpoints, the
                                 at 876.8 ps                                              run                  hunter's scorers worst; grade_f1
b1     6a594fe   16              tree stage,   +15.5     0         +5.3 (FF)   not run    not    7,889.7       2.0's RTL built at 876.8 ps: latest
                                 at 876.8 ps                                              run                  sink 353.4 ps, over 350; grade_f1
x1     6a594fe+  16              tree stage,   +3.8      0         +5.2 (FF)   not run    not    7,889.7       b1's placement, S1 and S2 at -50,
                                 at 876.8 ps                                              run                  no root delay: 2,028 hold cells
x2     6a594fe+  16              tree stage,   +15.5     0         +5.8 (FF)   not run    not    7,889.7       b1's placement, no root delay:
                                 at 876.8 ps                                              run                  latest sink 336.0 ps; 22e1818
x2r    6a594fe+  16              routed, at    +25.1     0         +6.1 (FF)   0          0      not run       x2 routed: the grade's slack check
                                 876.8 ps,                                                                     passes on 2.0's RTL; grade_f1
                                 slack only
h1     e9652f5   16              routed,       +10.4     0         +6.1        0          0      8,333.2       group copies in the hunter at 876.8
                                 flow figures                                                                  ps; see hunter_h1
p5     76fc412+  16              placement,    +23.3     0         not run     not run    not    8,013.6       release 3.0's frozen netlist: skew
                                 at 876.8 ps                                              run                  analysis, plan unchanged; the spec
r14    76fc412   16              routed,       +24.6     0         +5.8 (FF)   0          0      8,416.6       release 3.0: clean checkout, SIGNOFF
                                 sign-off at                                                                   PASS at 964.5 (+112.3) and 876.8 ps;
                                 both clocks                                                                   timing report misses; signoff_r14
r15    5addd4b   16              routed,       +24.6     0         +5.8 (FF)   0          0      8,416.6       release 3.0: r14's layout again, make
                                 sign-off at                                                                   signoff to its end with the timing
                                 both clocks                                                                   report's output allowance; signoff_r15
k1     3a7b69b   16              routed,       +42.2     0         +5.9 (FF)   0          0      8,419.5       corner derivative's first layout:
                                 sign-off at                                                                   every check passes but the
                                 964.5 ps                                                                      record; corner_k1
k2     8fff0f5+  16              placement,    +23.6     0         not run     not run    not    8,000.0       south pins reordered, taps east:
                                 at 964.5 ps                                              run                  dropped; corner_k1
k3     8fff0f5   16              routed, at    +22.1     0         +6.0        0          0      8,397.0       end pins off the halos: the
                                 964.5 ps,                                                                     derivative's layout; corner_k1
                                 layout tool
r16    5d2da74   16              routed,       +37.5     0         +5.7 (FF)   0          0      8,397.0       both layouts in one make signoff:
                                 sign-off,                                                                     three SIGNOFF PASS, the derivative's
                                 derivative                                                                    readback misses; signoff_r16
v1     854ce10   16              routed and    +24.6     0         +5.7 (FF)   not run    not    not run       layout checks judge shift; the timing
                                 stitched,                                           run                       report holds hold to 10 ps at outputs
                                 slack only                                                                    (18 sessions pass); checks_v1
r17    65aee0d   16              routed,       +24.6     0         +5.7 (FF)   0          0      8,397.0       r16 again with the changed report and
                                 sign-off,                                                                     its case: three SIGNOFF PASS, the
                                 both layouts                                                                  derivative's readback misses; signoff_r17
=====  ========  ==============  ============  ========  ========  ==========  =========  =====  ============  ==================================

p5 (marked +) is the placement stage of the build whose routed layout
r14 signed off. k1 to k3 are the corner derivative's, at six threads; k2
(marked +) reordered the south pins in a scratch build. f1 and f2 (marked +) timed the layout and placement of r13 with the
constraints and scripts of 6a594fe. b1's area is the placement stage's. x1 and x2 (marked +) ran the tree
stage alone on b1's placement with the settings that their rows give.
c16 and c32 (marked +) ran on 949b36d's RTL, the first commit of the
recovered checker, with the flow of 9f4fa10 and an outline derived for
each netlist and set by hand in scratch builds. h1 is timed at 876.8 ps,
with the flow's own extraction and hold at the flow's corners. p4 (marked +) is the
placement stage of the build on 49125ec with the frozen outline, whose
routed layout r13 signed off from a clean checkout. Areas are standard cells without taps or macros. t1 and t2 give the
layout flow's own figures of the base stage, and only the sign-off's
``electrical`` check ran on them. r11 (marked +) ran on
the layout of 860817b with the documents and spare-map format of release
1.3, in the working build. r8 (marked +) ran on
the release 1.2 commit's content before it was committed, in the working
build. g1 (marked +) ran on
5dfcd8f's RTL with the tree stage that 1274f24 committed. d1 (marked +) ran on
88a66bc with the pin buffers of dd9eae6, and only the sign-off's slack and
electrical checks ran on it. p1 (marked \*) ran on the
RTL that fce3617 committed, before the parameter went to 16 and before the
reset synchronizer's test bypass was built from kit cells.

p1: size at 32 offsets
----------------------

The first synthesis of the whole RTL gave 71,050 cells and 11,275
registers, and placement 75,826 cells at +30.0 ps (SLVT 8.8%, utilization
52.2%). That is far over the planned 50,000 instances. Synthesis at 16 and
48 offsets gave 68,224 and 79,537 cells, so every value of the range lands
above the plan, and 16 lands nearest. The syndrome checker alone is about
34,000 cells (four 256-bit rotators and the count of 2,432 checks). The
parameter was set to 16.

.. image:: p1_place.png
   :width: 400

p2: 16 offsets and the first skew analysis
------------------------------------------

At 16 offsets placement met +26.7 ps with 72,124 cells (SLVT 3.3%,
utilization 52.3%). The skew analysis gave, in ps::

    group capture launch   setup_in  setup_out setup_loop    hold_in   hold_out   (hold at FF)
    S1     1242      9      632.4      563.8       none       -4.9      199.9
    S3      298    298      120.0       52.9      401.1       45.1       18.7
    S4        8      8      137.2       73.1      292.8       56.5       31.1

Hold into the macros fails by about 5 ps at the fast corner, which the
planned −75 ps on their clocks turns into about +36 ps. S3 and S4 first got
−30 ps each, to balance their setup slack.

p3: a second placement, and S3 and S4 on the mean
-------------------------------------------------

The first try stopped in scan stitching::

    Error: scan_stitch.tcl, 196 scan_en reaches rebuffer467, which is no scan flip-flop

Placement repair had put a CKINVDCx16 on ``scan_en``, which the stitch did
not take for a buffer of the old enable tree. It now does. The placement
then met +19.5 ps with 72,406 cells (SLVT 9.2%, utilization 52.3%), and the
skew analysis moved::

    group capture launch   setup_in  setup_out setup_loop    hold_in   hold_out   (hold at FF)
    S1     1242      9      646.7      564.6       none       -5.1      201.1
    S3      298    298      187.9      221.8      403.5       27.0       11.1
    S4        8      8      261.5      165.7      437.9       58.5       12.6

In both placements S3 and S4 keep over 50 ps on each side, and at FF the
rotation paths out of S3 hold only 11.1 ps, which a −17 ps offset would
turn into hold buffers. S3 and S4 are therefore planned on the tree's mean;
S1 and S2 keep −75 ps. Not run: the clock tree, routing and any sign-off
check beyond the early one.
