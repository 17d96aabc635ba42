r14: release 3.0 signed off at both clocks from a clean checkout
================================================================

Run r14 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 76fc412 with an empty build folder under /var/cache, at eight
layout threads and twelve sign-off jobs. It built release 3.0 from
synthesis to GDS at 876.8 ps and wrote the hand-off views for both grades,
ran the own checks at both clocks, the full unit testbenches and their
mutant cases, the spoiled change lists of both change-list stages and the
start's checksum case, the whole sign-off with ``signoff/fsync.toml``
(line clock, 964.5 ps) and then with ``signoff/fsync_1140.toml`` (faster
grade, 876.8 ps), the timing report of each grade, the readback of the
views for both grades and the cases of the spare map, the outline, the
models and the grades. Both sign-offs passed, 2 h 4 min 10 s after the
start::

    SIGNOFF PASS fsync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fsync_1140: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The timing report then stopped the run with exit status 2 in its second
session::

    FAIL setup func at TT: 260.1 ps here, 276.8 ps in the sign-off, more than 10 ps apart

so the rest of ``make signoff`` was run by hand on r14's build folder, with
the clone's own scripts: every session of the timing report for both
grades, each on its own, ``make handoff-readback``, and ``make
handoff-spare-cases handoff-outline-cases handoff-model-cases
handoff-grade-cases``. The readback passed (224 comparisons within 5 ps,
128 bound ports listed) and every hand-off case failed as it must.

The timing report misses in four of its twelve sessions, at both grades,
in ``func`` at TT and FF, each by 16.6 to 16.7 ps, and passes the other
eight:

=====  ========  ==============  ==============  ======
Grade  Session   Report, setup   Sign-off        Result
=====  ========  ==============  ==============  ======
964.5  func SS   +112.5          +112.3          PASS
964.5  func TT   +260.1          +276.8          FAIL
964.5  func FF   +306.2          +322.8          FAIL
876.8  func SS   +24.8           +24.6           PASS
876.8  func TT   +172.4          +189.1          FAIL
876.8  func FF   +218.5          +235.1          FAIL
=====  ========  ==============  ==============  ======

Hold agreed in every session, and all six ``shift`` sessions passed. The
worst path at TT is ``u_align.dec_soft[11]`` to ``dec_soft[11]``, and at
FF ``u_tap.tap_coef[77]`` to ``tap_coef[77]`` (this record first named
``dec_soft[11]`` for both; corrected in run r15's record), each an output
whose budget counts from a reference register's clock. The layout
tool derates that clock path early and credits clock reconvergence
(+15.1 ps), while the sign-off's timer takes it at its late arrival with no
credit. The two timers also pick different reference registers, but with
the sign-off's references set in its place the report still read
+260.1 ps. The report is the more pessimistic of the two, and the miss
stands.
Lock is N/A because the clone's folder has no locked copy beside it, and
record is N/A because the run wrote the figures (``--record``) that
runs/signoff.csv now holds for both configurations. In the working
checkout, on the release commit, ``signoff lock`` gives::

    pass files: 0 of 11 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

The final DEF has sha256 f1b1461f..., the same as the working build's of
the same content, and ``eco/release_final.sha256`` records it.

Sign-off lines, line clock
--------------------------

::

    setup/func/SS 0.11234 ns (at least 0), u_hold.rel_word[65]$_DFFE_PP_/QN to u_tap.partial_q[10][1][2]$_DFF_P_/D
    hold/func/FF 0.005838 ns (at least 0), u_rx.word1_q[117]$_DFF_P_/QN to u_align.dec_soft[43]$_SDFF_PP0_/SI
    slew/func/SS 0 pins over; worst scan_en_buf_0_182/A 0.2933 ns (at most 0.32)
    port_skew/func/SS/wclk 0.038645 ns (at most 0.048225), u_tap.tap_coef[6]$_SDFFE_PP0P_/CLK at 0.3276, mean 0.289; 0 of 730 port registers over
    drop/VDD 0.61829 % (at most 3), 4.33 mV at u_snap.u_tags_ram.u_macro (8.395, 16.416)
    total 45.76 mW on the run test=workload, mode func, corner TT
    all 100 % (at least 85), 30 of 30 caught (4 others proved equivalent, 1 set aside)
    control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
    registers 9243 of 10348 registers' next states proved equal to the RTL
    note: not a full proof: 1105 of 33066 compare points rest on 20000 random cycles
    note: the deck ran on 92 of the die's 459 windows; --seed draws others
    die_area_um2 43455 (at most 43455)

Sign-off lines, faster grade
----------------------------

::

    setup/func/SS 0.024641 ns (at least 0), u_hold.rel_word[65]$_DFFE_PP_/QN to u_tap.partial_q[10][1][2]$_DFF_P_/D
    hold/func/FF 0.005838 ns (at least 0), u_rx.word1_q[117]$_DFF_P_/QN to u_align.dec_soft[43]$_SDFF_PP0_/SI
    slew/func/SS 0 pins over; worst scan_en_buf_0_182/A 0.2933 ns (at most 0.32)
    port_skew/func/SS/wclk 0.038645 ns (at most 0.04384), u_tap.tap_coef[6]$_SDFFE_PP0P_/CLK at 0.3276, mean 0.289; 0 of 730 port registers over
    drop/VDD 0.673 % (at most 3), 4.71 mV at u_snap.u_tags_ram.u_macro (8.395, 16.416)
    total 50.12 mW on the run test=workload, mode func, corner TT
    all 100 % (at least 85), 30 of 30 caught (4 others proved equivalent, 1 set aside)
    control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside); see build/signoff_1140/mutants/mutants.csv
    registers 9243 of 10348 registers' next states proved equal to the RTL
    note: not a full proof: 1105 of 33066 compare points rest on 20000 random cycles
    die_area_um2 43455 (at most 43455)
    note: the deck ran on 92 of the die's 459 windows; --seed draws others

Own checks and the offset table
-------------------------------

The own checks on the final stage passed: utilization 53.74% (52 to 54%),
hold buffers 2.44% of cell area, SLVT 11.41% of cells, the scan shift
through all 16 chains and the four-state reset check. The verdict latency
was measured on the RTL and on the final netlist at both periods::

    verdict_latency_cycles 8 (workload run, RTL, wclk 0.9645 ns, 7.72 ns)
    verdict_latency_cycles 8 (workload run, netlist, wclk 0.8768 ns, 7.01 ns)
    verdict_latency_cycles 9 (hunt run, RTL, wclk 0.9645 ns, 8.68 ns)
    verdict_latency_cycles 9 (hunt run, netlist, wclk 0.8768 ns, 7.89 ns)

(eight lines in all, each grade and view giving the same cycles). The
offset table of the final stage, extracted wires, in ps::

    S1  Hold-buffer memories       9    -75   -71.2   -37.8   22.7   PASS
    S2  Snapshot memories          2    -75   -68.5   -40.2    1.4   PASS
    S3  Syndrome staging, selects  274    0    -6.2    -1.4    4.2   PASS
    S4  Hunter state and offset    8      0    -7.4    -4.0   11.6   PASS
    Insertion at the latest sink  323.4 ps (SS), limit 350
    Unscheduled skew              52.5 ps (SS), limit 80

Release 2.0 against release 3.0
-------------------------------

=========================================  ==============  ==============  ==============
Figure                                     2.0 (r13)       3.0, 964.5 ps   3.0, 876.8 ps
=========================================  ==============  ==============  ==============
Instances (sign-off)                       51,505          53,188          53,188
Synthesized cells                          43,583          45,055          45,055
Cell area, um2                             8,181.4         8,416.6         8,416.6
Setup, ps                                  +34.7           +112.3          +24.6
Hold, ps                                   +8.8            +5.8            +5.8
Latest sink at SS, ps (margin to 350)      331.0 (19.0)    323.4 (26.6)    323.4 (26.6)
Unscheduled skew, ps                       28.7            52.5            52.5
Port register skew, ps                     11.5            38.6            38.6
Worst slew at SS, ps                       205.2           293.3           293.3
Power on the workload, mW                  44.5            45.8            50.1
IR drop, VDD                               0.62%           0.62%           0.67%
Wire length, mm                            500.3           503.2           503.2
=========================================  ==============  ==============  ==============

Release 3.0 spends 235.2 um2 of cell area over release 2.0 (the
specification's "Timing plan" shares it by class), and SLVT rises from
8.64% to 11.41% of cells, since synthesis and repair at 876.8 ps swap more
cells to SLVT. The worst slew, 293.3 ps at a scan enable buffer, is 27 ps
inside the limit; release 2.0's was 205.2 ps. Port register skew grows
from 11.5 to 38.6 ps, because the register tree now hangs on the root and
the pin registers come earlier against the mean; it stays inside both
grades' limits (48.2 and 43.8 ps). Power on the workload rises by 1.2 mW
at the line clock.

Before r14
----------

The same content was laid out twice in the working build before r14. The
first layout stopped at the tree stage's offset table (S1 −61.7 against
−65.5 ps logged, over the 3 ps guard, now 5 ps with its reason in
flow/skew_table.tcl), and once through, the wclk mux's select inverter,
left at the ``test_mode`` pin when the tree builder moved the mux, gave
344.1 ps of slew at SS on the routed layout. The tree stage now moves each
clock mux's select inverter beside its mux. Three clean-checkout starts
ended before r14: one was stopped for that change, one failed on release
2.0's spoiled change lists, of which ``chain_end`` no longer named a
chain's last flip-flop (the lists were written again from release 3.0's
layout), and one was stopped to take in the hunt run's second word at
reliability sum 47 (runs/mutants_r14.rst).
A sign-off of the working build's layout at the faster grade with
``--only electrical,slack,clocks`` passed before r14 (setup +24.6 ps,
hold +5.8 ps).

Not run or changed after r14
----------------------------

After 76fc412 the release commit adds documents, run records,
runs/signoff.csv and the floorplan check's repair share (fc33feb), a check
that CI runs on the stitched placement and ``make signoff`` does not. CI
passed on fc33feb in 18 min 41 s. The DRC deck ran on 92 of 459 windows.
Release 3.0's mutant draws are in runs/mutants_r14.rst.
