v1: the layout checks in both modes and the timing report's hold rule
=====================================================================

Run v1 checks the two own checks that commits 912aff4, 1727644 and 854ce10
changed, on the layouts as they stand: release 3.0's (final DEF sha256
f1b1461f...) and the corner derivative's (50546e15...). Both were rebuilt
from synthesis on an empty build folder with the scripts of commit
6e134ba, and both final DEFs equal the checksums in
``eco/release_final.sha256`` and ``eco/corner_final.sha256``, so the
layout pictures of runs r14 and k3 (``route_r14_layout.png``,
``route_k3_layout.png``) show them. No layout changed.

Layout checks at the stitched placement
---------------------------------------

``make check-layout-cases CHECK_STAGE=stitch``, once with each layout, on
the scripts of commit 854ce10 (synthesis and the stages to the stitched
placement ran again, because the layout tool's make include changed).
Both modes passed on both layouts with the committed constraints::

    stitch func: checked            The run ends: pass.
    stitch shift: checked           The run ends: pass.

In shift the timer's setup check lists 280 endpoints (``check_setup
-unconstrained_endpoints``); every one of them ends a path that a
``set_max_delay`` bounds, so none counts as unconstrained, and
``check_run`` found every register clocked. Each spoiled copy of the
constraints failed, on both layouts alike::

    func_dec_late_budget.sed      195 unconstrained endpoints in func, such as dec_frame {dec_soft[0]} ...
    shift_scan_out_unbounded.sed  16 unconstrained endpoints in shift, such as {scan_out[0]} ...
    shift_test_mode_low.sed       21692 unconstrained endpoints in shift, such as {scan_out[0]} ...

The previous script, which read shift for its constraints alone, passed
both shift copies on release 3.0's stitched placement (``The run ends:
pass.``).

Timing report
-------------

``signoff run CONFIG --only slack -j 4`` gave the parasitics and reports
that the timing report compares with (SIGNOFF PARTIAL, as ``--only``
gives; slack passed in each)::

    fsync:         period_ns=0.9645 setup_slack_ns=0.11234  hold_slack_ns=0.005838
    fsync_1140:    period_ns=0.8768 setup_slack_ns=0.024641 hold_slack_ns=0.005838
    fsync_corner:  period_ns=0.9645 setup_slack_ns=0.037475 hold_slack_ns=0.005746

These equal run r16's figures. The report of commit 854ce10 then timed
each mode and corner of every configuration (``make timing-report`` with
``TIMING_GRADES`` naming those runs) and passed all 18 sessions. Times in
ps:

=============  ========  =====  ======  ========  ==========  =============  =============
Configuration  Session   Check  Report  Sign-off  Difference  Allowed below  Allowed above
=============  ========  =====  ======  ========  ==========  =============  =============
fsync          func SS   setup  +112.5  +112.3    +0.2        10.0           10.0
fsync          func SS   hold   +18.4   +18.4     -0.0        10.0           10.0
fsync          func TT   setup  +260.1  +276.8    -16.7       42.1           10.0
fsync          func TT   hold   +10.9   +10.9     -0.0        10.0           10.0
fsync          func FF   setup  +306.2  +322.8    -16.6       35.3           10.0
fsync          func FF   hold   +5.8    +5.8      +0.0        10.0           10.0
fsync          shift SS  setup  +232.5  +229.2    +3.3        10.0           10.0
fsync          shift SS  hold   +18.4   +18.4     -0.0        10.0           10.0
fsync          shift TT  setup  +461.4  +459.8    +1.6        10.0           10.0
fsync          shift TT  hold   +10.9   +10.9     -0.0        10.0           10.0
fsync          shift FF  setup  +562.4  +562.4    -0.0        10.0           10.0
fsync          shift FF  hold   +5.8    +5.8      +0.0        10.0           10.0
fsync_1140     func SS   setup  +24.8   +24.6     +0.2        10.0           10.0
fsync_1140     func SS   hold   +18.4   +18.4     -0.0        10.0           10.0
fsync_1140     func TT   setup  +172.4  +189.1    -16.7       42.1           10.0
fsync_1140     func TT   hold   +10.9   +10.9     -0.0        10.0           10.0
fsync_1140     func FF   setup  +218.5  +235.1    -16.6       35.3           10.0
fsync_1140     func FF   hold   +5.8    +5.8      +0.0        10.0           10.0
fsync_1140     shift SS  setup  +144.8  +141.5    +3.3        10.0           10.0
fsync_1140     shift SS  hold   +18.4   +18.4     -0.0        10.0           10.0
fsync_1140     shift TT  setup  +373.7  +372.1    +1.6        10.0           10.0
fsync_1140     shift TT  hold   +10.9   +10.9     -0.0        10.0           10.0
fsync_1140     shift FF  setup  +474.7  +474.7    -0.0        10.0           10.0
fsync_1140     shift FF  hold   +5.8    +5.8      +0.0        10.0           10.0
fsync_corner   func SS   setup  +37.4   +37.5     -0.1        10.0           10.0
fsync_corner   func SS   hold   +18.2   +18.2     +0.0        10.0           10.0
fsync_corner   func TT   setup  +184.2  +202.9    -18.7       43.3           10.0
fsync_corner   func TT   hold   +10.6   +10.6     +0.0        10.0           10.0
fsync_corner   func FF   setup  +250.7  +262.5    -11.8       36.3           10.0
fsync_corner   func FF   hold   +5.8    +5.7      +0.1        10.0           10.0
fsync_corner   shift SS  setup  +182.3  +178.3    +4.0        10.0           10.0
fsync_corner   shift SS  hold   +18.2   +18.2     +0.0        10.0           10.0
fsync_corner   shift TT  setup  +428.8  +426.4    +2.4        10.0           10.0
fsync_corner   shift TT  hold   +10.6   +10.6     +0.0        10.0           10.0
fsync_corner   shift FF  setup  +561.8  +560.4    +1.4        10.0           10.0
fsync_corner   shift FF  hold   +5.8    +5.7      +0.1        10.0           10.0
=============  ========  =====  ======  ========  ==========  =============  =============

Hold agrees within 0.1 ps in every session. In func at FF the worst hold
path ends at a register on both layouts (``u_align.dec_soft[43]`` and
``u_rx.word1_q[78]``), and the output classes hold +41.7 ps (taps and
verdict) and +55.3 ps (decoder) on release 3.0's layout, and +58.4 and
+55.6 ps on the derivative's. The wider setup allowance applies in func at
TT and FF of every configuration, whose worst setup paths end at
``dec_soft[11]`` and ``tap_coef[77]`` on release 3.0's layout and at
``tap_coef[47]`` and ``tap_coef[24]`` on the derivative's.

``make timing-report-cases`` on each layout (func at FF, line clock)::

    release 3.0:  FAIL hold func at FF: -14.2 ps here, 5.8 ps in the sign-off, outside -10.0 to +10.0 ps
    derivative:   FAIL hold func at FF: -14.3 ps here, 5.7 ps in the sign-off, outside -10.0 to +10.0 ps

The case moved ``tap_coef[155]`` (release 3.0) from +41.7 ps to the worst
hold path of the session. The same case with the previous rule (the
allowance in both checks) passed on release 3.0's layout, allowing 35.3 ps
below the sign-off for the hold path too::

    timing report: worst hold path ends at output tap_coef[155], reference u_hunt.offset_q[2]$_SDFFE_PP0P_/CLK, spread 25.3 ps: allowed 35.3 ps below the sign-off
    timing report: PASS

Not run in v1: the whole sign-off and every other check of ``make
signoff``; the layout checks at the finished placement.
