f1, f2 and b1: release 2.0 at the faster grade's clock
======================================================

Release 2.0 was timed with wclk at 876.8 ps, the faster grade's period,
before any change for it. Run f1 is the sign-off's timing group
(``signoff run signoff/fsync_1140.toml --only timing``) on the routed
layout of r13, whose final DEF has the release checksum, and
``make grade-timing`` on the same layout with that run's parasitics. Run
f2 is ``make grade-timing`` and ``make skew-analysis`` on r13's placement
(p4), with placement estimates and ideal clocks. Both ran on commit
6a594fe's constraints and scripts.

Failing paths
-------------

The sign-off found 279 of 22,041 setup endpoints failing in ``func`` at
SS, worst −53.0 ps, 4.892 ns in all; hold, the other corners and modes,
the clocks, the electrical, ``sdc`` and ``constrained`` checks passed::

    fail setup/func/SS: -0.053039 ns (at least 0), rx_soft[146] to u_rx.part_q[6][4]$_DFF_P_/D;
         279 of 22041 endpoints miss, by 4.892 ns in all
    figures: period_ns=0.8768 setup_slack_ns=-0.053039 hold_slack_ns=0.008762 max_delays_ns=0.8768

``flow/grade_timing.tcl`` reads the clock gates' Liberty as the kit gives
it, where the sign-off uses its own copies, and counts 290 endpoints on
the routed layout. By class and unit, slack in ps:

=====================  ====================  =========  =======  =========  =======  ============================================================
Class                  Unit                  f1 routed           f2 placed           Worst path
                                             Endpoints  Worst    Endpoints  Worst
=====================  ====================  =========  =======  =========  =======  ============================================================
Ports                  Input capture         26         −51.8    11         −36.5    ``rx_soft[146]`` to ``u_rx.part_q[6][4]``
Logic                  Hunter scorers        244        −50.5    244        −64.9    ``u_hunt.group_q[0]`` to ``u_hunt.g_scorer[9].u_scorer.part_q[0][6]``
Logic                  Tap engine            12         −22.4    0                   ``u_hold.rel_word[152]`` to ``u_tap.partial_q[12][3][2]``
Logic                  Input capture         1          −16.2    1          −32.2    ``u_cfgr.weak_level[1]`` to ``u_rx.word1_weak_q``
Logic                  Syndrome checker      7          −12.2    14         −29.0    ``u_synd.count_sel[7]`` to ``u_synd.u_count.part_sum[6][1]``
=====================  ====================  =========  =======  =========  =======  ============================================================

No path into or out of a memory, no clock gate enable, no crossing and
no configuration path fails, and the hunter's decision loop keeps slack.
The partial sums behind the input register also feed the weak flags,
whose path from ``u_rx.part_q`` to ``u_hunt.weak1_q`` reads −17.2 ps, so
a deeper adder tree behind the register would fail there.

Loops
-----

For every failing pair of registers the script times the path back from
the capture register to the launch register: an offset moves slack from
one arc of a loop to the other but never changes their sum. No pair's two
slacks add up to less than zero, and no failing path starts and ends at
one register, on the routed layout or on the placement.

Skew groups
-----------

The skew analysis of f2, worst slack in ps (setup at SS at 876.8 ps, hold
at FF, which the period does not change):

=====  =====================  =======  ========  =========  =======  ========
Group  Sinks                  Setup    Setup     Setup      Hold in  Hold out
                              in, SS   out, SS   loop, SS   FF       FF
=====  =====================  =======  ========  =========  =======  ========
S1     9 hold-buffer macros   514.3    506.5     none       −6.0     187.4
S2     2 snapshot macros      537.9    367.3     none       −4.0     203.7
S3     274 staging, select    60.5     125.5     566.6      31.6     15.8
S4     8 hunter state         116.6    81.4      334.6      45.6     17.4
=====  =====================  =======  ========  =========  =======  ========

b1: the flow on release 2.0's RTL
---------------------------------

Run b1 built 6a594fe's RTL unchanged at 876.8 ps (``make gds``, four
threads, a scratch build). Synthesis at the shorter period gave 48,035
cells and 7,889.7 um2 after placement (52.50%, SLVT 9.05%), and the tree
stage repaired setup from −21.9 ps to +15.5 ps with 823 hold cells. The
stage stopped at the offset table: the latest wclk sink came at 353.4 ps at
SS, over 350 ps, with the unscheduled mean at 323.2 ps (r13's tree stage:
314.2 ps, latest 332.1 ps), and S1's table offset (−86.3 ps) was 4.4 ps
from the stage's own figure, over the 3 ps tolerance. b1 was not routed.

x1, x2: the tree's root at 876.8 ps
-----------------------------------

Runs x1 and x2 ran the tree stage alone on b1's placement. x1, with the
register tree on the root and S1 and S2 planned at −50 ps, reached the
latest sink at 325.6 ps but clocked the memories 38 ps later against their
inputs, and hold repair took 2,028 cells (158.7 um2). x2, with the register
tree on the root and the plan's −75 ps, reached 336.0 ps with the
unscheduled mean at 305.0 ps, S1 −81.7 and S2 −73.1 ps, and 773 hold
cells; commit 22e1818 takes that setting. x2 was then routed (0 router
violations, 0 antenna violations), and the sign-off's slack check of the
routed stage with the grade's configuration (``--only slack``, before fill
and the final views) passed all 36 items::

    PASS  slack        36 of 36 items passed, 649 s
    figures: period_ns=0.8768 setup_slack_ns=0.025059 hold_slack_ns=0.006105

So release 2.0's RTL, synthesized and laid out at 876.8 ps, met setup by
+25.1 ps at SS and hold by +6.1 ps at FF in both modes, from the flow's
repair alone. No other check ran on x2: its utilization, SLVT share, port
skew, slews, power and the line clock's sign-off were not measured.
