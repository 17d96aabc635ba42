r15: release 3.0 signed off at both clocks, make signoff to its end
===================================================================

Run r15 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 5addd4b with an empty build folder under /var/cache, at eight
layout threads and twelve sign-off jobs, as r14 was. Between r14's commit
(76fc412) and 5addd4b the content that ``make signoff`` reads changed in
one place: the timing report's comparison with the sign-off (below). The
RTL, constraints, layout scripts and settings are r14's.

It built release 3.0 from synthesis to GDS at 876.8 ps, wrote the hand-off
views for both grades, ran the own checks at both clocks, the full unit
testbenches and their mutant cases, the spoiled change lists of both
change-list stages and the start's checksum case, the whole sign-off with
``signoff/fsync.toml`` (line clock, 964.5 ps) and then with
``signoff/fsync_1140.toml`` (faster grade, 876.8 ps), the timing report of
each grade, the readback of the views for both grades and the cases of the
spare map, the outline, the models and the grades. It ran to its end with
exit status 0 in 2 h 12 min 11 s; both sign-offs passed::

    signoff 1.6d: fsync (block, asap7); logs in build/signoff_full
    SIGNOFF PASS fsync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff 1.6d: fsync_1140 (block, asap7); logs in build/signoff_1140
    SIGNOFF PASS fsync_1140: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is N/A because the clone's folder has no locked copy beside it.
Record is N/A because the run wrote its figures (``--record``); they are
the same, figure for figure, as r14's, so runs/signoff.csv did not change.
In the working checkout, on the release commit, ``signoff lock`` gives::

    pass files: 0 of 11 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

The same layout as r14
----------------------

The final DEF has sha256 f1b1461f..., the same as r14's and the one that
``eco/release_final.sha256`` records, and the layout picture
(runs/route_r15_layout.png) is byte for byte r14's. Every figure of the
sign-off is r14's::

    fsync:      setup_slack_ns=0.11234 hold_slack_ns=0.005838 power_mw=45.755 period_ns=0.9645 max_delays_ns=0.9645
    fsync_1140: setup_slack_ns=0.024641 hold_slack_ns=0.005838 power_mw=50.117 period_ns=0.8768 max_delays_ns=0.8768
    both:       synth_cells=45055 cell_area_um2=8416.6 die_area_um2=43455 wire_length_um=5.0322e+05 timed_endpoints=45456

so the figures, the offset table and the comparison with release 2.0 in
runs/signoff_r14.rst stand for r15 too.

The timing report
-----------------

In r14 the report stopped ``make signoff``: in ``func`` at TT and FF, at
both clocks, its worst setup slack read 16.6 to 16.7 ps below the
sign-off's, over the 10 ps that it allowed either way. Those worst paths
end at output ports: ``dec_soft[11]`` at TT and ``tap_coef[77]`` at FF
(r14's record named ``dec_soft[11]`` for both). An output's budget counts
from a reference register's clock arrival; in a setup check the layout
tool takes that register's early arrival and gives back the reconvergence
credit of the clock path that it shares with the launch, while the
sign-off's timer takes the late arrival with no credit. Over the same data
path at TT at 964.5 ps the report reads +260.1 ps and the sign-off's own
report +277.1 ps. The difference is at most the reference register's
early-to-late spread at the corner, so since 5addd4b the comparison allows
that spread beyond the 10 ps on the low side, and only where the report's
worst path ends at an output port; above the sign-off it allows 10 ps. In
r15 all twelve sessions passed:

=====  ========  ========  ========  ==========  =============  =============
Grade  Session   Report    Sign-off  Difference  Allowed below  Allowed above
=====  ========  ========  ========  ==========  =============  =============
964.5  func SS   +112.5    +112.3    +0.2        10.0           10.0
964.5  func TT   +260.1    +276.8    -16.7       42.1           10.0
964.5  func FF   +306.2    +322.8    -16.6       35.3           10.0
964.5  shift SS  +232.5    +229.2    +3.3        10.0           10.0
964.5  shift TT  +461.4    +459.8    +1.6        10.0           10.0
964.5  shift FF  +562.4    +562.4    -0.0        10.0           10.0
876.8  func SS   +24.8     +24.6     +0.2        10.0           10.0
876.8  func TT   +172.4    +189.1    -16.7       42.1           10.0
876.8  func FF   +218.5    +235.1    -16.6       35.3           10.0
876.8  shift SS  +144.8    +141.5    +3.3        10.0           10.0
876.8  shift TT  +373.7    +372.1    +1.6        10.0           10.0
876.8  shift FF  +474.7    +474.7    -0.0        10.0           10.0
=====  ========  ========  ========  ==========  =============  =============

Setup slack in ps; hold agreed to 0.0 ps in every session. The spread
is 32.1 ps at TT (reference ``u_hunt.g_scorer[9].u_scorer.part_q[3][3]``)
and 25.3 ps at FF (reference ``u_hunt.offset_q[2]``).

The changed comparison was seen to fail on bad inputs before r15, on r14's
build: timed at 876.8 ps against the line clock's sign-off, ``func`` at TT
read −104.4 ps against the sign-off (42.1 allowed below) and failed; timed
at 964.5 ps against the faster grade's, +71.0 ps (10.0 allowed above) and
failed. The change has a cost: at an output, the low side now allows up
to 42 ps, so a fault in the report's own inputs that moved only an output
path by less than that would not be caught there.

Readback and hand-off cases
---------------------------

::

    handoff readback: PASS (224 comparisons within 5 ps, 128 bound ports listed)
    handoff spares: PASS (build/handoff/fsync_spares.csv agrees with build/final/fsync.def)
    handoff spare cases: every spoiled copy failed
    handoff outline: PASS (the outline and pins of flow/release_2.0_outline.csv)
    handoff outline cases: every spoiled copy failed
    handoff models: PASS (fsync_FF.lib at grade fsync's 964.5 ps against the hand-off's: 0 of 168082 values differ, on 0 lines, by at most 0 or 0.0e+1 relative)
    handoff model cases: every spoiled copy failed
    handoff grade cases: the wrong period failed

The own checks on the final stage passed at both clocks, as in r14
(utilization 53.74%, hold buffers 2.44%, SLVT 11.41%, latency 8 on the
workload and 9 on the hunt run at offset 0, RTL and netlist), and so did
the offset table (S1 −71.2, S2 −68.5, S3 −6.2, S4 −7.4 ps; latest sink
323.4 ps; unscheduled skew 52.5 ps).

Not run or changed after r15
----------------------------

After 5addd4b the release commit adds documents, this record and the
layout picture. The DRC deck ran on 92 of 459 windows. Release 3.0's
mutant draws are in runs/mutants_r14.rst; r15's own default draws gave
r14's verdicts in both configurations: 30 of 30 caught (at least 85%) and
19 of 20 in the control draw (at least 70%).
