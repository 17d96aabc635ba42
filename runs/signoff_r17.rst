r17: make signoff with the changed own checks, the derivative's readback still misses
=====================================================================================

Run r17 is ``make signoff`` on a fresh clone of commit 65aee0d, with the
build folder inside the clone under /var/cache, at eight layout threads
for release 3.0's layout, six for the corner derivative's and twelve
sign-off jobs. It is r16's sequence with the timing report's changed hold
rule and its case after each layout's timing report. It ran without
``--record``, so the sign-off's record check compared its figures with
r16's rows in runs/signoff.csv. It stopped at the derivative's hand-off
readback, as r16 did, after 4,617 s (1 h 16 min 57 s), with exit status 2::

    SIGNOFF PASS fsync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fsync_1140: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fsync_corner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    FAIL fsync_corner func SS rx_soft[0] setup: model 913.4 ps, flat 906.1 ps, +7.3 ps, over 5 ps
    handoff readback: FAIL (1 problems; 111 of 112 judged comparisons within 5 ps)

Lock is N/A because the clone's folder has no locked copy beside it.

Both layouts rebuilt exactly: the final DEFs have sha256 f1b1461f...
(release 3.0) and 50546e15... (the derivative), the checksums in
``eco/release_final.sha256`` and ``eco/corner_final.sha256``, so the
layout pictures of runs r14 and k3 show them and every figure equals
r16's::

    fsync:         power_mw=45.755 period_ns=0.9645 setup_slack_ns=0.11234  hold_slack_ns=0.005838
    fsync_1140:    power_mw=50.117 period_ns=0.8768 setup_slack_ns=0.024641 hold_slack_ns=0.005838
    fsync_corner:  power_mw=45.185 period_ns=0.9645 setup_slack_ns=0.037475 hold_slack_ns=0.005746

What passed before the stop: the full unit testbenches (5 min 55 s) and
their mutant cases, both change-list stages' spoiled lists and the
start's checksum case; for release 3.0, its own checks, both sign-offs,
the timing report at both clocks (12 sessions, the same figures as run
v1) and its case, port register skew (30.6 ps at SS, limit 43.8 ps),
test-enable slews, final-netlist equivalence, the readback (224
comparisons within 5 ps) and the spare, outline, model, grade and view
cases; for the derivative, its own checks, its sign-off, the timing report
(6 sessions, as in v1) and its case, port register skew (11.2 ps at SS),
test-enable slews and final-netlist equivalence. The timing report cases
read::

    release 3.0:  FAIL hold func at FF: -14.2 ps here, 5.8 ps in the sign-off, outside -10.0 to +10.0 ps
    derivative:   FAIL hold func at FF: -14.3 ps here, 5.7 ps in the sign-off, outside -10.0 to +10.0 ps
    timing report cases: all 1 spoiled sessions failed

Not run, because make stopped: the derivative's spare, outline, grade and
view cases and the case that loads both layouts' views in one library
(they passed on run k3's build, which has this final DEF). The readback
miss is r16's, described in runs/signoff_r16.rst; nothing in this run
changed it.

r17 took 1 h 16 min 57 s against r16's 2 h 24 min 24 s on the same
sequence; no other run shared the machine during r17.
