r8 and r9: release 1.2, spare cells and the first metal-only change
===================================================================

r8 ran ``make signoff SIGNOFF_FLAGS=--record`` in the working build on the
content of release 1.2, with the thread counts that the Makefile pins (8
for the layout, 12 cores for the sign-off). It rebuilt the layout from the
stitched placement with the spare stage, the base layers, the change list
``eco/001_test_mode_se.eco`` and the final views, wrote the hand-off set,
ran the own checks, the spoiled change lists, the change's slew report and
the whole sign-off, and then the timing report and the readback. The
command took 25 min 22 s and peaked at 13.1 GB. Its figures went into
runs/signoff.csv with the release commit, so the sign-off's ``record``
check was not applicable in r8 itself. The verdict::

    SIGNOFF PASS fsync: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

r9: the release commit
----------------------

r9 ran ``make signoff`` as one command on a fresh clone of 299a970, the
release commit, with an empty build folder under /var/cache. It took
31 min 50 s of wall time, peaked at 12.9 GB, and ended without error::

    SIGNOFF PASS fsync: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    PASS  frozen       5 of 5 items passed
    own checks on final: PASS
    eco cases: the stage stopped on every spoiled change list
    handoff readback: PASS (112 comparisons within 5 ps, 64 bound ports listed)

``lock`` was not applicable because the clone stood in a folder with no
locked limits beside it; r8, in the working tree beside them, passed
``lock``. r9's base and final DEFs equal r8's, so every figure below holds
for both. CI (``.ci/run`` with an empty HOME) passed on a clean clone of
299a970 in 8 min 35 s.

Spares
------

The spare stage placed 37 clusters on the 27 um grid and 11 more where
registers of the hold buffer's channels were farther than 30 um from one:
48 clusters of 18 cells, 864 cells and 89.6 um2 (0.19% of the core).
Against release 1.1 (r7) the layout has 952 more cells (864 spares and 88
repair cells), 180.7 um2 more cell area and a utilization of 52.56%
against 52.17%. After legal placement no spare stands more than 4.3 um
from its cluster's place. The floorplan check of the final DEF::

    ok   utilization: 52.56% of a 274.10 x 171.18 um core at final, 52.56% with the allowances of the later stages, spares placed 89.6 um2 (target 53 +/- 1)
    ok   every scan flip-flop in a chain: 10334 of 10334, spare flip-flops left out
    ok   spare clusters: 48 clusters of 18 cells (at most 48)
    ok   spare flip-flops on no chain: 48 spare flip-flops
    ok   spare inputs tied: 4 of 720 spares used, the others on their cluster's tie nets

The change
----------

In the base the block's worst slew, 263.7 ps of 320 at SS in the
sign-off, sat on the test enable (SE) of a hold-buffer write gate at the
far end of a 13-load ``test_mode`` branch, with the other far gates of
that branch and of two more within a few ps. The change list takes four
spare BUFx4, each between a branch's driver and its far group::

    eco: eco/001_test_mode_se.eco:11: buffer BUFx4 takes spare_c29_BUFx4_0, 1.7 um from (68.6, 95.6), for 3 loads
    eco: eco/001_test_mode_se.eco:14: buffer BUFx4 takes spare_c41_BUFx4_0, 1.9 um from (68.6, 149.6), for 4 loads
    eco: eco/001_test_mode_se.eco:17: buffer BUFx4 takes spare_c33_BUFx4_0, 1.7 um from (162.3, 112.1), for 3 loads
    eco: eco/001_test_mode_se.eco:20: buffer BUFx4 takes spare_c32_BUFx4_0, 1.8 um from (115.8, 102.9), for 2 loads
    eco: eco/001_test_mode_se.eco:14: dont-touch cleared and set again on spare_c41_BUFx4_0, u_hold.g_bank[0].g_slice[0].u_ram_gate.u_icg, u_hold.g_bank[1].g_slice[0].u_ram_gate.u_icg
    eco: 11 nets touched: eco_001_test_mode_se_11 eco_001_test_mode_se_14 eco_001_test_mode_se_17 eco_001_test_mode_se_20 net683 net686 net7583 spare_c29_tie_gates spare_c32_tie_gates spare_c33_tie_gates spare_c41_tie_gates
    eco: router violations: 0
    eco: 4 changes, 11 nets touched, 0 more rerouted after DRT-1231

The detailed router did not stop on an untouched net, so no retry was
needed. The slews of ``make eco-report`` (OpenSTA, SS, each stage's own
netlist and SPEF):

================================================================  ===========  =====  =====
Pin                                                               Role          Base  Final
================================================================  ===========  =====  =====
u_hold.g_bank[0].g_slice[0].u_read_gate.u_icg/SE                  moved        257.6   65.5
u_hold.g_bank[1].g_slice[0].u_read_gate.u_icg/SE                  moved        257.7   65.6
u_hold.g_bank[2].g_slice[0].u_read_gate.u_icg/SE                  moved        256.4   64.1
spare_c29_BUFx4_0/A                                               spare input    4.8  117.0
u_hold.g_bank[0].g_slice[0].g_low.u_even_gate.u_icg/SE            moved        258.5   87.2
u_hold.g_bank[1].g_slice[0].g_low.u_even_gate.u_icg/SE            moved        258.4   87.0
u_hold.g_bank[0].g_slice[0].u_ram_gate.u_icg/SE                   moved        258.1   85.9
u_hold.g_bank[1].g_slice[0].u_ram_gate.u_icg/SE                   moved        258.0   85.7
spare_c41_BUFx4_0/A                                               spare input    3.8  116.1
u_hold.g_bank[0].g_slice[2].u_read_gate.u_icg/SE                  moved        230.4   64.5
u_hold.g_bank[1].g_slice[2].u_read_gate.u_icg/SE                  moved        230.9   64.8
u_hold.g_bank[2].g_slice[2].u_read_gate.u_icg/SE                  moved        230.6   64.6
spare_c33_BUFx4_0/A                                               spare input    3.8  151.2
u_hold.g_bank[1].g_slice[1].u_read_gate.u_icg/SE                  moved        122.3   35.9
u_hold.g_bank[2].g_slice[1].u_read_gate.u_icg/SE                  moved        122.2   35.8
spare_c32_BUFx4_0/A                                               spare input    3.3  106.2
================================================================  ===========  =====  =====

A spare input's base slew is that of its tie net. The worst slew of the
block moved from the write gate's SE (258.5 ps in OpenSTA, 263.7 ps in the
sign-off) to ``remap18886/A1`` (247.6 ps in OpenSTA, 243.4 ps in the
sign-off), a data input of the syndrome checker on a net that the change
did not touch. The layout tool's own delay calculation read the same test
enables at 42 to 46 ps before the change and 14 to 31 ps after, about a
fifth of OpenSTA's and the sign-off's figures, so its numbers are not used.

Timing before and after, from the sign-off: the base by an ``--only
slack,electrical,clocks`` run with ``-D stage=base`` and its own output
folder, the final layout by r8. ``test_mode`` is held by case analysis in
both modes, so timing moved only through rerouting:

===================================  ========================  ========================
Figure                               Base                      Final
===================================  ========================  ========================
Setup, func SS / TT / FF (ps)        +21.8 / +185.8 / +267.4   +21.8 / +185.9 / +267.7
Hold, func SS / TT / FF (ps)         +23.4 / +14.0 / +8.4      +23.4 / +14.0 / +8.7
Setup, shift SS / TT / FF (ps)       +168.1 / +404.3 / +531.7  +168.1 / +404.3 / +531.7
Hold, shift SS / TT / FF (ps)        +23.4 / +14.0 / +8.8      +23.4 / +14.0 / +8.8
wclk register skew (ps)              39.3                      39.3
Port register skew, wclk (ps)        14.0                      14.0
Worst slew, SS (ps)                  263.7                     243.4
===================================  ========================  ========================

The sign-off's ``[frozen]`` check against the base DEF of the same build::

    PASS  frozen       5 of 5 items passed          logic, base_layers, pins, pin_order, outline: 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=26

Of the 26 rerouted nets, 11 are the touched ones; the router moved 15
neighbours.

Report lines
------------

::

    PASS  size         2 of 2 items passed            synth_cells=64871
    PASS  equiv        6 of 6 items passed            note: compared only with scan_en = 0
    PASS  electrical   13 of 13 items passed          worst slew 0.2434 ns at remap18886/A1 (at most 0.32)
    PASS  slack        36 of 36 items passed          setup_slack_ns=0.021785 hold_slack_ns=0.008669
    PASS  power        4 of 4 items passed            49.30 mW on the run test=workload, mode func, corner TT
    PASS  rtl          7 of 7 items passed            note: 1142 of 32583 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed            drop/VDD 0.589 %, drop/VSS 0.541 % (at most 3)
    PASS  drc          3 of 3 items passed            note: the deck ran on 101 of the die's 504 windows
    PASS  mutants      2 of 2 items passed            survivors 107, 110
    PASS  clocks       13 of 13 items passed          port_skew/func/SS/wclk 0.01404 ns (at most 0.048225)
    PASS  goals        3 of 3 items passed            die_area_um2 47888 (at most 47888)

The other checks (lock, design, bench, coverage, structure, crossings,
placement, grid, macros, lvs, parasitics, corners, gatesim, routing,
exceptions, sdc, constrained) passed. The own checks, the change lists and
the readback::

    scan_shift_test: 16 chains returned the pattern
    four_state_reset_test: PASS
    measure: utilization 52.56 %, limit 52 to 54 %
    measure: hold_buffer_area 1.57 % of standard-cell area, limit under 10 %
    measure: slvt_share 6.21 % of cells, limit at most 25 %
    measure: verdict_latency_cycles 8, limit at most 12
    own checks on final: PASS
    eco cases: the stage stopped on every spoiled change list
    handoff tables: 864 spares in the spare table against 864 in the DEF, 4 used in the DEF
    handoff readback: PASS (112 comparisons within 5 ps, 64 bound ports listed)

The offset table of the final layout at SS: S1 −79.5, S2 −68.7, S3 −8.6,
S4 −8.2 ps (plans −75, −75, 0, 0), latest sink 334.8 ps, unscheduled skew
39.7 ps. Power rose from 49.12 to 49.30 mW against r7, with the spares idle
and the re-closed layout's clock network 0.33 mW higher.

.. image:: route_r8_layout.png
   :width: 600

What was not checked
--------------------

The slew report's failure on a pin that a stage lacks was seen once by
hand, on a pins list with an unknown pin added. The readback's failure on
a spare map that disagrees with the DEF (a spare moved in a copy of the
map) was also seen by hand; the committed readback cases spoil only the
plain SDC. The DRT-1231 retry of the
ECO stage did not run, because the router never stopped. The spare reach
table of the specification is measured at the spare stage, before legal
placement.
