r13: release 2.0 signed off from a clean checkout
=================================================

Run r13 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 5e2c7c6 with an empty build folder under /var/cache, at eight
layout threads and twelve sign-off jobs. It rebuilt release 2.0 from
synthesis to GDS and the hand-off views, and ran the own checks, the full
unit testbenches and their mutant cases, the spoiled change lists of both
change-list stages and the start's checksum case, the whole sign-off, the
timing report, the readback of the views and the spare map's cases. It
took 59 min 39 s and ended with exit status 0::

    SIGNOFF PASS fsync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is N/A because the clone's folder has no locked copy beside it, and
record is N/A because the run wrote the figures (``--record``) that
runs/signoff.csv now holds. Its final DEF has the sha256 recorded in
``eco/release_final.sha256`` (898fbac6...), the same as the working
build's of commit 49125ec's layout, so the layout repeats.

Sign-off lines
--------------

::

    setup/func/SS 0.034661 ns (at least 0), rx_soft[146] to u_rx.part_q[6][4]$_DFF_P_/D
    hold/func/FF 0.008762 ns (at least 0), u_rx.word0_q[35]$_SDFF_PP0_/QN to u_hunt.sel_q[2]$_DFFE_PP_/SI
    slew/func/SS : 0 pins over; worst _49529_/A 0.2052 ns (at most 0.32)
    port_skew/func/SS/wclk : 0.011492 ns (at most 0.048225); 0 of 698 port registers over
    drop/VDD : 0.61829 % (at most 3), 4.33 mV at u_snap.u_tags_ram.u_macro
    total : 44.54 mW on the run test=workload, mode func, corner TT
    all : 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent, 1 set aside)
    control : 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
    registers : 9091 of 10230 registers' next states proved equal to the RTL
    note: not a full proof: 1139 of 32712 compare points rest on 20000 random cycles
    note: the deck ran on 92 of the die's 459 windows; --seed draws others
    die_area_um2 : 43455 (at most 47888)

The own checks on the final stage passed: utilization 53.19%, hold
buffers 2.26% of cell area, SLVT 8.64% of cells, verdict latency 8 on the
workload and 9 on the hunt run (offset 0) on both the RTL and the final
netlist, the scan shift through all 16 chains and the four-state reset
check. The offset table::

    S1  Hold-buffer memories       9    -75   -81.6   -42.8   22.4   PASS
    S2  Snapshot memories          2    -75   -70.9   -40.0    3.4   PASS
    S3  Syndrome staging, selects  274    0    -5.3    -3.6    9.8   PASS
    S4  Hunter state and offset    8      0    -6.4    -3.8    6.4   PASS
    Insertion at the latest sink  331.0 ps (SS), limit 350
    Unscheduled skew              28.7 ps (SS), limit 80

Release 1.3 against release 2.0
-------------------------------

========================================  ==================  ==================
Figure                                    1.3 (r11)           2.0 (r13)
========================================  ==================  ==================
Instances (sign-off)                      72,791              51,505
Synthesized cells                         64,835              43,583
Cell area, um2                            10,212.4            8,181.4
Die, um2                                  47,888              43,455
Setup, ps                                 +21.7               +34.7
Hold, ps                                  +8.3                +8.8
Latest sink at SS, ps (margin to 350)     334.8 (15.2)        331.0 (19.0)
Unscheduled skew, ps                      39.8                28.7
Worst slew at SS, ps                      243.4               205.2
Slew at the hold buffer's test enables    263.7 (1.2 base)    178.6
Power on the workload, mW                 49.3                44.5
IR drop, VDD                              0.59%               0.62%
Wire length, mm                           585.7               500.3
========================================  ==================  ==================

The slew at the hold buffer's test enables is OpenSTA's at SS on the base
stage's extraction of the same DEF (``make test-mode-slews
SLEW_STAGE=base``), 178.6 ps at ``u_hold.g_bank[2].g_slice[2].u_read_gate.u_icg/SE``;
release 1.2's 263.7 ps is the sign-off's on its base layers (run r8).
Power falls by 4.8 mW, mostly in the syndrome checker's logic and clock.

Not run or changed after r13
----------------------------

Two test-only commits followed 5e2c7c6 and are in the release commit: the
syndrome checker's unit mutant case with ``RTL_DIR`` in its script
(efc6b50), run on its own (it fails the unit testbench with "is errored,
expected clean" in 1 min 1 s, as it must), and a short temporary folder
for the configuration unit test's synthesis check (c7c33df), after CI's
empty environment had timed that check out; run on its own under an
empty environment it passes in 1 min. Neither touches the RTL, the flow or
the layout. The sign-off's mutant draws with ``--seed 2`` and ``--seed 3``
ran on the same RTL outside r13 (runs/mutants_r13.rst). The DRC deck ran
on 92 of 459 windows.
