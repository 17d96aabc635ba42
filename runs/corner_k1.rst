Runs k1 to k3: the corner derivative's first layouts
=====================================================

Run k1 is ``make gds LAYOUT=corner`` on commit 3a7b69b, six layout
threads, every stage at 964.5 ps, from release 3.0's netlist (checksums
in ``flow/layouts/corner_netlist.sha256``). Its final DEF has sha256
0026758c... The whole sign-off then ran on it with
``signoff/fsync_corner.toml`` at 10 jobs, in about 32 minutes. Every check
passed but the record, which needs a row of the derivative in
runs/signoff.csv that only a recorded run writes::

    PASS  slack        36 of 36 items passed, 788 s
    PASS  electrical   13 of 13 items passed, 776 s
    PASS  clocks       13 of 13 items passed, 1663 s
    PASS  ir           2 of 2 items passed, 1647 s
    PASS  drc          3 of 3 items passed, 1733 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... die_area_um2=43763 ... power_mw=45.406 period_ns=0.9645 setup_slack_ns=0.042231 hold_slack_ns=0.005887
    SIGNOFF FAIL fsync_corner (not signed off): 28 passed; failed: record; ...

k1 against release 3.0 at the line clock (r15), from the sign-off:

=============================  ===================  ==================
Figure                         Release 3.0 (r15)    Derivative (k1)
=============================  ===================  ==================
Setup, worst of every corner   +112.3 ps            +42.2 ps
Hold, worst of every corner    +5.8 ps              +5.9 ps
Port register skew, wclk, SS   38.6 ps              7.9 ps
Worst slew, SS                 293.3 ps             236.8 ps
IR drop, VDD and VSS           0.62%                1.31%, 1.11%
Power on the workload, TT      45.8 mW              45.4 mW
Die                            43,455 um2           43,763 um2
=============================  ===================  ==================

The setup margin is smaller because release 3.0's netlist was repaired
at 876.8 ps and its layout keeps that repair at 964.5 ps, while the
derivative's placement repairs only to 964.5 ps. The worst setup path is
the one that binds release 3.0 at the faster grade, from the input
capture's window (``u_rx.word2_q[8]``) to a scorer's partial sum. The
worst slew is the enable of a hold-buffer read gate
(``u_hold.g_bank[2].g_slice[0].u_read_gate``), 83 ps inside the 320 ps
limit. The drop peaks at S1's trunk buffer (67.7, 175.8 um), among the
north row's memories.

Run k2 (commit 8fff0f5 with the south pins reordered, the soft input west
and the taps east, uncommitted) was judged at placement and dropped: the
tap wire fell from 69.1 to 51.5 mm, but global placement fell from −12.2
to −72.5 ps and placement closed at +23.6 ps against +33.7 ps (the
specification, "Corner derivative").

``make check-floorplan LAYOUT=corner`` then failed k1 on two pins whose
track put 8 nm of them into a memory's halo: ``dec_soft[191]`` under the
tags memory and ``scan_out[15]`` under slice 2's bank 0 memory. The
floorplan stage now moves such a pin one track inward (029bbfe). Run k3 is
``make gds LAYOUT=corner`` on commit 8fff0f5, after that change: the same plan, a different
placement, and the layout that the release signs off. Its flow figures at
SS:

=====================================  =========  =========
Figure                                 k1         k3
=====================================  =========  =========
Placement, worst setup (ideal)         +33.7 ps   +26.9 ps
Tree stage, worst setup before repair  +6.6 ps    −14.5 ps
Final, worst setup                     +38.7 ps   +22.1 ps
Final, worst hold                      +7.5 ps    +6.0 ps
Latest sink                            342.6 ps   331.0 ps
Unscheduled skew                       32.4 ps    33.5 ps
Utilization                            53.35%     53.30%
Router violations                      0          0
=====================================  =========  =========

The floorplan check passes on k3's final DEF. Nothing else was changed
between k1 and k3, so the difference in slack is the placer's response
to two pins that moved 48 nm.
