r16: both layouts in one make signoff, the derivative's readback misses
=======================================================================

Run r16 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 5d2da74 with an empty build folder under /var/cache, at eight
layout threads for release 3.0's layout, six for the corner derivative's
and twelve sign-off jobs. It built both layouts side by side from one
synthesis, wrote both hand-off sets, ran the full unit testbenches and
their mutant cases and the spoiled change lists with the start's checksum
case, and then release 3.0's own checks, its sign-off with
``signoff/fsync.toml`` and ``signoff/fsync_1140.toml``, its timing report,
port register skew, test-enable slews, final-netlist equivalence, readback
and hand-off cases, and the derivative's own checks, its sign-off with
``signoff/fsync_corner.toml``, its timing report, port register skew,
test-enable slews and final-netlist equivalence. It stopped at the
derivative's readback, after 2 h 24 min 24 s, with exit status 2::

    signoff 1.6d: fsync (block, asap7); logs in build/signoff_full
    SIGNOFF PASS fsync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff 1.6d: fsync_1140 (block, asap7); logs in build/signoff_1140
    SIGNOFF PASS fsync_1140: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff 1.6d: fsync_corner (block, asap7); logs in build/corner/signoff_full
    SIGNOFF PASS fsync_corner: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    FAIL fsync_corner func SS rx_soft[0] setup: model 913.4 ps, flat 906.1 ps, +7.3 ps, over 5 ps
    handoff readback: FAIL (1 problems; 111 of 112 judged comparisons within 5 ps)

Lock is N/A because the clone's folder has no locked copy beside it, and
record N/A because the run wrote its figures. In the working checkout, on
the commit that records them, ``signoff lock`` gives::

    pass files: 0 of 37 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

So all three sign-offs passed, and release 4.0 is not released: its
``make signoff`` did not reach its end. The derivative's remaining
hand-off cases (spare map, outline, grade, views) and the case that loads
both layouts' views in one library did not run in r16. They ran on the
working build of run k3, whose final DEF is r16's (below), and passed.

The layouts
-----------

Both final DEFs are the recorded ones: release 3.0's has sha256
f1b1461f... (``eco/release_final.sha256``) and the derivative's 50546e15...
(``eco/corner_final.sha256``, run k3's). The derivative's figures are
therefore k3's, figure for figure, and so are its offset table, own checks
and port register skew (runs/corner_k1.rst). The layout pictures are
runs/route_r15_layout.png and runs/route_k3_layout.png, which show these
DEFs. Release 3.0's figures are
r15's::

    fsync:        setup_slack_ns=0.11234 hold_slack_ns=0.005838 power_mw=45.755 die_area_um2=43455 wire_length_um=5.0322e+05
    fsync_1140:   setup_slack_ns=0.024641 hold_slack_ns=0.005838 power_mw=50.117 die_area_um2=43455
    fsync_corner: setup_slack_ns=0.037475 hold_slack_ns=0.005746 power_mw=45.185 die_area_um2=43763 wire_length_um=5.6806e+05

The derivative's own checks on r16's final netlist passed (utilization,
hold buffers, SLVT, latency 8 and 9 cycles at 964.5 ps, 16 scan chains,
four-state reset), as did its timing report in all six sessions, its port
register skew (south 8.6 ps, east 11.2 ps at SS; 5.7 and 7.0 ps at FF),
its test-enable slews (worst 150.4 ps at a hold-buffer read gate's SE, the
block's worst 237.0 ps at ``rebuffer4607``) and the equivalence of its
final netlist with the RTL. runs/signoff.csv gains the derivative's rows
from r16; release 3.0's rows are unchanged.

The readback miss
-----------------

The readback times each hand-off flat, from its netlist and parasitics,
and as its timing model in a wrapper, with the plain constraints of each
mode and corner, and holds the two within 5 ps at the ends of every bus.
At SS the derivative's model lets ``rx_soft[0]`` arrive 7.3 ps later than
the flat block does (913.4 against 906.1 ps). Its 111 other comparisons
are within 1.6 ps. The flat figure is right: the layout tool's own flat
timing of the same layout gives 182.0 ps of slack at the pin's budget,
where the readback's timer gives 181.7 and the model 189.0. The worst path
runs from a falling ``rx_soft[0]`` through its input buffer and three
full-adder stages of the pin-side lane sums to a rising D of
``u_rx.part_q[0][2]``, whose setup time is 26.2 ps. The model's fall
constraint at the wrapper's slews is 23.8 ps, where that path needs
30.8 ps (292.5 ps of data path, 26.2 ps of setup, less the 287.9 ps of
clock from the pin to the register). ``rx_soft[1]``, ``[2]`` and ``[4]``
end at the same register, and the readback samples only the ends of each
bus. A model written by OpenROAD's own model writer from the same DEF and
parasitics was tried in its place and gave 211.1 ps of slack, 29.4 ps
off the flat figure, so it does not stand in. The miss stays as a listed miss (README, Open items):
the derivative's model is up to 7.3 ps optimistic on the setup of
``rx_soft`` at SS, against 181.7 ps of flat slack at the pin's budget. Run
k1's layout passed the same readback (112 of 112 within 5 ps), so the
error depends on the placement.

Power against release 3.0
-------------------------

On the workload at TT and 964.5 ps, from the two sign-offs' figures:

======================  ============  ==============  =========
Power, mW               Release 3.0   Derivative      Change
======================  ============  ==============  =========
Total                   45.76         45.18           −0.57
Switching               8.01          8.14            +0.13
Internal, sequential    7.64          7.20            −0.44
Internal, logic         8.59          8.49            −0.11
Clock tree              2.58          2.58            0.00
Leakage                 1.51          1.47            −0.04
Memories                26.94         26.92           −0.03
======================  ============  ==============  =========

The derivative's 568.1 mm of wire, 64.8 mm more than release 3.0's
503.2 mm, adds 7.2 pF at TT (86.1 against 78.9 pF) and 0.13 mW of
switching power. Its tree draws what release 3.0's does, to 0.01 mW. The
cells draw 0.59 mW less, because the derivative's layout is repaired at
964.5 ps where release 3.0's was repaired at 876.8 ps: 6.27% of its cells
are SLVT against 11.41%, on 19.6 um2 less cell area.
