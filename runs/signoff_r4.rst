g1 and r4: the gated layout, and the pin buffers lost after the tree
===================================================================

g1 laid out the gated RTL of 5dfcd8f (memory gates and data-register
gates) with the tree stage of 1274f24 to GDS, and ran the sign-off's slack,
electrical, clocks, power, IR and parasitics checks on it; r4 ran ``make
signoff`` on the same layout at b8e31ef. Both layouts are the same.

The tree stage found every memory behind its gate and built the groups on
the gates::

    skew group S1: 9 sinks taken off the tree, 9 behind clock gates
    skew group S2: 2 sinks taken off the tree, 2 behind clock gates
    clkgroup_S1_trunk: tree net _011772_ at 111.4 um, own delay 109.7 ps, 0 delay buffers, +4.2 ps from plan
    cts: offset_S1_ss_ps -75.9
    cts: offset_S2_ss_ps -78.0
    cts: skew table: PASS

The sign-off passed every check in r4::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  power        4 of 4 items passed
    figures: ... power_mw=49.152 period_ns=0.9645 setup_slack_ns=0.017873 hold_slack_ns=0.007517
    SIGNOFF PASS fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup fell from +28.7 to +17.9 ps. The worst path is an ``rx_soft`` input
into the input capture's partial sums, in the 390 ps input budget, with
two hold buffers (75 ps) on the port wire; the layout around the input
capture moved with the smaller netlist (71,833 cells against 75,105).

The readback of the hand-off views failed::

    FAIL shift SS scan_in[15] hold: model 222.5 ps, flat 229.2 ps, -6.7 ps, over 5 ps
    FAIL shift FF scan_in[15] hold: model 145.9 ps, flat 151.2 ps, -5.3 ps, over 5 ps
    handoff readback: FAIL (2 problems; 110 of 112 judged comparisons within 5 ps)

At placement ``scan_in[15]`` drove a pin buffer. After the tree, setup
repair had rebuffered the net and removed the pin buffer, and the new
first buffer stood 65 um from the pin, so the pin wire was again driven by
the chip's driver, which a timing model reduces to a pin capacitance. Of
79 pin buffers, 69 were left in the final layout. Placement now marks the
pin buffers dont-touch (2a3cbe1); on the new layout all 79 stay and the
readback passes with ``scan_in[15]`` within 1.7 ps. The timing report also
stopped in r4, on memory-clock files that only the functional sessions
write; its Makefile target now reads those two alone.

The offset table on the tree stage read S1 1.7 ps from the tree stage's
own log on the new layout (−74.1 against −75.8 ps), with the same
database and estimates; a new session estimates the long trunk slightly
apart. The table now allows 3 ps there, far below the 37 ps of a gate,
which is the error that it is meant to catch.
