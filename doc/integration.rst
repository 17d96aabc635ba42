Tropea-FSYNC integration
========================

Tropea-FSYNC (``fsync``) is the frame synchronizer and equalizer-adaptation
block of the 50G-PON ONU receiver, in ASAP7 at 1.0368 GHz. It takes 48 soft
symbols a cycle from the receive equalizer on ``wclk``, passes aligned soft
words and codeword starts to the LDPC decoder, and returns codeword verdicts
and adapted decision-feedback taps to the equalizer. Its registers are
reached by packets on a 32-bit valid/ready stream in the fabric clock
``fclk``. It is one flat hard block with nine memories along its north edge,
all 757 signal pins on its south edge and its supply pins on M7. The ports
and registers are described in "Tropea-FSYNC interface", and the function
in "Tropea-FSYNC specification". Every measured figure below names its
run. This text describes release 2.0, an all-layer revision with a smaller
outline (run r13); releases 1.0 to 1.3 had a die of 276.264 x 173.340 um
and are rebuilt from their own commits ("Release 2.0" below says what
changed for the chip). Release 4.0, the corner derivative, puts release
3.0's netlist in a square outline of its own for a second chip, and "Release
4.0, the corner derivative" below gives its floorplan.

``make handoff`` writes the views of the routed block into
``build/handoff/``:

===============  ==========================  ======================================================
View             File                        Contents
===============  ==========================  ======================================================
GDS              ``fsync.gds``               Routed layout with fill, with the three memory masters
                                             as empty black boxes, because the kit has no layout
                                             for them
LEF              ``fsync.lef``               Outline, signal and supply pins, and M1 to M7 blocked
                                             over the whole die
Liberty          ``fsync_SS.lib``,           Timing models of the functional mode at SS and FF,
                 ``fsync_FF.lib``            for both speed grades
Liberty, shift   ``fsync_shift_SS.lib``,     Timing models of the scan shift mode at SS and FF,
                 ``fsync_shift_FF.lib``      for both speed grades
Netlist          ``fsync.v``                 Routed netlist, without taps and fillers
SPEF             ``fsync.spef``              Extracted parasitics of the routed block
SDC              ``fsync_func_SS.sdc``,      Functional and shift constraints of the line clock as
                 ``fsync_func_FF.sdc``,      plain SDC (ps, fF), one file for each corner
                 ``fsync_shift_SS.sdc``,
                 ``fsync_shift_FF.sdc``
SDC              ``fsync_1140_*.sdc``        The same four files for the faster speed grade
Pin table        ``fsync_pins.csv``          Index from west to east, pin, interface, lane,
                                             direction, layer and centre of every signal pin
Offset table     ``fsync_offsets.csv``       Planned and routed offset of each scheduled group at
                                             SS and FF, the unscheduled mean, the latest sink and
                                             the unscheduled skew
Spare map        ``fsync_spares.csv``        Every spare and tie cell with its cell, place,
                                             orientation and cluster, and the change list line
                                             that uses it
File list        ``MANIFEST.rst``            Every file of the set with its checksum
===============  ==========================  ======================================================

Each plain SDC holds its corner's clock arrivals in its port delays, so you
read it only at its own corner. The committed constraints count the port
budgets from the mean clock arrival at the domain's registers, through the
register nearest that mean; the plain files write that register's early and
late arrival into every input and output delay, and their header says which
register and which mean each number stands for.

Speed grades
------------

The one layout is signed off at two speed grades: the line clock, with
``wclk`` at 964.5 ps, and a faster grade at 876.8 ps (1.1405 GHz). Each
grade is named after its sign-off configuration, and the hand-off has plain
SDC of each mode and corner for each of them:

==============  ========  =========================================================
Grade           ``wclk``  Plain SDC
==============  ========  =========================================================
``fsync``       964.5 ps  ``fsync_func_SS.sdc``, ``fsync_func_FF.sdc``,
                          ``fsync_shift_SS.sdc``, ``fsync_shift_FF.sdc``
``fsync_1140``  876.8 ps  ``fsync_1140_func_SS.sdc``, ``fsync_1140_func_FF.sdc``,
                          ``fsync_1140_shift_SS.sdc``, ``fsync_1140_shift_FF.sdc``
==============  ========  =========================================================

The two sets differ only in the ``wclk`` period and in the bounds that are
tied to it, which are the ``set_max_delay`` of the crossings, the resets
and the scan ports in the functional mode and of the functional ports in
shift. The port budgets are the same number of ps in both. Each file's
header names its grade and period, and you read the files of the grade
that your chip runs at.

One set of timing models serves both grades, because a model holds the
block's arcs and not the clock period. The models are written with the
faster grade's constraints. ``make handoff`` writes the functional model at
FF once more with the line clock's and fails if any value differs by more
than 0.01 (ps or fF) and by more than 1e-4 of the value. On release 2.0's
layout 3 of 152,527 values differed, each by 0.01 or less in the last
printed digit. ``MANIFEST.rst`` gives the comparison of each set.

Placement
---------

The block is placed with its south edge against the north edge of the DSP
block, which holds the equalizer and the LDPC decoder. The outline is frozen
at a die of 262.980 x 165.240 um (43,455 um2) with the core 1.08 um inside
it on every side. The pins follow ``flow/pin_order.txt`` in seven groups,
given here from west to east for the block in R0 (MY reverses them). Each
lane i takes ``rx_soft[4i]`` to ``rx_soft[4i+3]`` and then ``dec_soft[4i]``
to ``dec_soft[4i+3]``. Positions are pin centres in run r13's DEF:

=====================  ==============================================  =====  ==========  ==========
Group                  Pins                                            Count  From x, um  To x, um
=====================  ==============================================  =====  ==========  ==========
Taps and verdict       ``tap_coef[0:255]``, ``tap_valid``,             262    1.980       91.408
                       ``tap_restored``, ``vrd_*``
Lanes 0 to 23          ``rx_soft`` then ``dec_soft`` of each lane      192    91.740      157.200
Line controls          ``rx_valid``, ``wclk``, ``dec_valid``,          5      157.548     158.892
                       ``dec_start``, ``dec_frame``
Lanes 24 to 47         ``rx_soft`` then ``dec_soft`` of each lane      192    159.248     224.652
Fabric stream          ``cfg_in_*``, ``cfg_out_*``                     68     225.040     247.980
Clocks, resets, test   ``fclk``, ``wrst_n``, ``frst_n``, ``sclk``,     6      248.336     249.996
                       ``test_mode``, ``scan_en``
Scan ports             ``scan_in[0:15]``, ``scan_out[0:15]``           32     250.384     260.988
=====================  ==============================================  =====  ==========  ==========

The pins are spread evenly from 2.0 um inside each corner, a step of
(262.980 − 2 x 2.0) / 756 = 0.343 um, and alternate between M5 and M7,
starting with ``tap_coef[0]`` on M5. Each is then moved to the nearest track
of its layer (M5 every 48 nm, M7 every 64 nm), so in run r13's DEF
neighbours stand 0.292 to 0.396 um apart, and pins on one layer stand 0.672
to 0.720 um apart on M5 and 0.640 to 0.704 um apart on M7.
The shapes sit on the die edge and measure 0.024 x 0.084 um on M5 and
0.032 x 0.070 um on M7. If the DSP block's pins repeat these positions and
layers, every connection is a straight stub.

The block uses M1 to M7 and nothing above, with signals on M2 to M7, clocks
on M4 to M7 and its supply grid on M1, M2, M5, M6 and M7. The LEF blocks M1
to M7 over the whole die, so no router at the top finds a channel through
the block. You may route over it on M8 and above, where the chip's supply
straps also cross.

Supplies
--------

The supply pins are vertical M7 straps across the core, 24 for ``VSS`` and
24 for ``VDD``, 0.544 um wide, each net at a 10.8 um pitch. The first
``VSS`` strap is centred 2.0 um from the core's west edge, and each ``VDD``
strap follows its ``VSS`` strap 0.544 um clear of it. In run r13's DEF the
``VSS`` centres lie at x = 3.080 + 10.8 k um and the ``VDD`` centres at
x = 4.168 + 10.8 k um (k = 0 to 23), from y = 1.071 to 164.169 um.

The block's drop was measured with each M7 pin held at the supply over its
whole length, so your grid must feed every strap along its length. Cross
them with M8 straps and via down at every crossing. Note that above M6
pdngen's default via arrays place the cuts closer than the kit's via spacing
allows, which only the sign-off DRC deck shows. The block gives its M6 to M7
vias a cut pitch of 78 nm for that reason, and your M7 to M8 and M8 to M9
connections need an explicit ``-cut_pitch`` too. The platform gives M8 and
M9 no resistance, so set one before you analyze the chip's drop.

The specification's limit of 3% static drop applies to each rail, from the
chip's supply to any cell of the block. Drops add across the levels, so the
limit is shared between them, and what the block uses is not available to
the chip's grid. Sign-off counts each memory at its typical view's own power
plus the specification's assumption of 2.0 mW for each 256x128 macro and
1.0 mW for each snapshot macro, so the memory power and the drop that
follows from it are estimates. Supply figures of run r13, on the workload at
the typical corner and 0.70 V:

=============================================  ================  ================  =====
Figure                                         VDD               VSS               Limit
=============================================  ================  ================  =====
Static drop inside the block                   0.62% (4.3 mV)    0.57% (4.0 mV)    3%
Left for the chip's grid up to the M7 pins     2.38% (16.7 mV)   2.43% (17.0 mV)
Block power, of which memories (estimate)      44.5 mW, 26.8 mW
=============================================  ================  ================  =====

Clocks
------

=========  ========  =====================================  ============================================  =====
Clock      Period    Source                                 Reaches                                       Mode
=========  ========  =====================================  ============================================  =====
``wclk``   964.5 ps  Line clock forwarded by the equalizer  Datapath, registers, memories                 func
``fclk``   1250 ps   SoC fabric, asynchronous to ``wclk``   Fabric side of the configuration FIFOs        func
``sclk``   10 ns     Tester                                 Both clock roots through the clock muxes,     shift
                                                            while ``test_mode`` is 1
=========  ========  =====================================  ============================================  =====

Port budgets count from the mean arrival of ``wclk`` at the block's ``wclk``
registers at each corner, not from the ``wclk`` pin. The hand-off
functional constraints write this reference out in plain SDC, and the table
below gives its value. The input delay of 390 ps on ``rx_soft`` and
``rx_valid`` is the time from that edge to valid data at the pin, into which
the equalizer's clock-to-output and the wire must fit. The output delays of
430 ps on ``dec_*`` and 480 ps on ``tap_*`` and ``vrd_*`` are left, once the
data is at the pin, for the wire and the receiving register's setup.
Minimum delays are 0 ps, so the block assumes that its inputs change no
earlier than the reference edge and ensures the same for its outputs. The
fabric stream has 500 ps each way against the mean ``fclk`` register
arrival, and the scan ports 2.0 ns each way against the mean ``sclk``
arrival in shift mode.

Because ``wclk`` is forwarded by the equalizer, you must balance it so that
the equalizer's launch and capture registers and the decoder's capture
registers see their edge when the block's mean register does, which is the
arrival at the block's ``wclk`` pin plus the mean register arrival in the
table. This must hold at SS and at FF, where the block's insertion differs,
and any mismatch comes out of the budgets above. ``fclk`` needs no relation
to ``wclk``, because the only paths between them are inside the
configuration path, through two-stage synchronizers on Gray pointers.
``sclk`` is unused while ``test_mode`` is 0. Clock figures of run r13:

===================================================  ========  ============  =======
Figure                                               SS        FF            Limit
===================================================  ========  ============  =======
``wclk`` insertion at the latest sink                331.0 ps  197.2 ps      350 ps
``wclk`` mean arrival, unscheduled registers         314.0 ps  184.4 ps
``wclk`` mean register arrival, the port reference   315.8 ps  185.8 ps
``fclk`` mean register arrival, the port reference   347.7 ps  206.3 ps
``sclk`` mean register arrival, shift mode           360.1 ps  214.7 ps
Unscheduled ``wclk`` skew                            28.7 ps   22.3 ps       80 ps
``wclk`` port registers, farthest from the mean      11.5 ps                 48.2 ps
Worst setup and hold slack, every mode               +34.7 ps  +8.8 ps       0
===================================================  ========  ============  =======

The port references above are the sign-off's, on its own extraction. The
plain SDC files take theirs from the hand-off SPEF, and their headers give
the mean and the register that stands for it (for ``wclk`` at SS 314.3 ps,
with ``u_rx.word1_q[165]`` arriving 290.4 ps early and 338.2 ps late).

Four groups of sinks are clocked off the unscheduled mean on purpose, to
move slack inside the block. The memories are clocked early (S1, S2), each
through a clock gate of its own that passes only the edges of its
accesses, and
two register groups are planned on the mean and measured (S3, S4). No group
is on a port path, so the offsets ask nothing of the chip, and the shortest
clock-tree path in the models (the early memory clocks) is no reference for
the budgets. Offsets of run r13, in ps:

=====  =====================================  =====  ========  ==========  ==========
Group  Sinks                                  Count  Plan, SS  Routed, SS  Routed, FF
=====  =====================================  =====  ========  ==========  ==========
S1     Hold-buffer memories                   9      −75       −81.6       −42.8
S2     Snapshot memories                      2      −75       −70.9       −40.0
S3     Syndrome checker staging and select    274    0         −5.3        −3.6
S4     Hunter state and offset                8      0         −6.4        −3.8
=====  =====================================  =====  ========  ==========  ==========

Resets
------

``wrst_n`` and ``frst_n`` are active low and asynchronous to every clock.
Each is sampled by a reset synchronizer in each domain that it resets, so
it asserts and releases on a clock edge there and never reaches logic in
mid-cycle. Note that assertion is synchronized too, so the clocks must run
while a reset is low. Each reset must be held low for at least 20 ns
(20 ``wclk`` or 16 ``fclk`` cycles), as the specification requires in
section "Clocks, resets and modes". Both together do what each does alone.

=================  ===================================================================
Reset              Effect
=================  ===================================================================
``wrst_n`` alone   Clears the datapath, registers, counters, snapshot fill count and
                   working taps, returns the hunter to hunting, and clears the
                   configuration path in both domains. The fabric side keeps its
                   packet framing and answers each request lost in the reset with
                   ABORTED once the path is out of reset
``frst_n`` alone   Clears the fabric side and the configuration path in both domains.
                   The datapath and registers keep running, requests in flight get no
                   response, and a register write being executed is done whole or not
                   at all
=================  ===================================================================

The fabric port accepts and offers nothing during a reset of either domain.
``cfg_in_ready`` and ``cfg_out_valid`` are 0 from 5 ``fclk`` cycles after
either reset falls until at most 12 ``fclk`` cycles after the later of the
two rises. From 6 ``wclk`` cycles after ``wrst_n`` falls until it rises,
``dec_valid``, ``vrd_valid``, ``tap_valid``, ``vrd_locked``, ``dec_soft``
and ``tap_coef`` are 0 and ``vrd_ffe_hold`` is 1, and ``rx_soft`` is ignored
until at most 5 ``wclk`` cycles after ``wrst_n`` rises ("Tropea-FSYNC
interface", section "Resets at the ports").

Scan
----

Every flip-flop outside the reset synchronizers and ``sync_cell`` is a scan
flip-flop (SDFH) on one of 16 chains, each within one clock domain. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold ``wclk``
flip-flops and chain 15 the ``fclk`` side of the configuration FIFOs. SDFH
has only an inverted output, so the data invert at every stage, and a chain
inverts end to end when its length is odd. Chains of run r13:

================================  ======  ==========  ============
Chains                            Domain  Flip-flops  End to end
================================  ======  ==========  ============
0, 1, 3, 5, 7, 9, 11, 13          wclk    662         Not inverted
2, 4, 6, 8, 10, 12, 14            wclk    663         Inverted
15                                fclk    274         Not inverted
Synchronizers, on no chain                32
Spare flip-flops, on no chain             41
================================  ======  ==========  ============

The chip's test controller must do the following:

- Hold ``test_mode`` at 1 for the whole test and at 0 in mission mode, where
  the block was timed with it at 0. At 1 it selects ``sclk`` at both clock
  roots, opens the clock gates and bypasses the reset synchronizers.
- Hold ``scan_en`` at 1 while shifting and at 0 in mission mode.
- Run ``sclk`` at 100 MHz at most. Capture runs on ``sclk`` as well, and
  capture at speed is not a sign-off mode.
- Keep ``wrst_n`` and ``frst_n`` high during capture unless a pattern tests
  them, because in test mode they act without their synchronizers. Shift
  does not use them.

Timing models
-------------

``fsync_SS.lib`` and ``fsync_FF.lib`` model the functional mode of the
routed block with its extracted parasitics, and ``fsync_shift_SS.lib`` and
``fsync_shift_FF.lib`` the scan shift mode. Each holds setup and hold arcs
of every input against its clock, clock-to-output arcs of every output,
the minimum period and pulse width of the clocks, and the clock-tree paths
from each clock pin to its sinks.

Read the models one corner per session, SS for setup and FF for hold, because
with several corners loaded a model can take the other corner's
clock-to-output and hide hold misses. They were written from the functional
constraints without their ``set_driving_cell`` lines, so the arcs start at
the pins and your own drivers and slews add to them. They leave out
exceptions that end at a port, so the ``scan_out`` arcs can read tighter
than the block is.

``make handoff-readback`` reads the set back as you would, with no project
script: flat from ``fsync.v``, ``fsync.spef`` and the plain SDC, and as the
model in a wrapper with the LEF, once with each grade's SDC. At both ends of every bus and at every
other port, the models' setup, hold and clock-to-output times agree with
flat timing within 5 ps, the hold margin that the block is repaired to.
Ports that only ``set_max_delay -ignore_clock_latency`` bounds (the resets,
the scan ports in the functional mode and every functional port in shift)
are not compared, because a model's arcs carry the clock tree's latency
that such a bound leaves out, and in run r13 they read 66 to 393 ps later
in the models than flat. The readback also holds the die and the layer and
centre of every pin, in the LEF, the final DEF and the pin table, to
release 2.0's, which ``flow/release_2.0_outline.csv`` lists.

A flat timing session with the plain SDC reports some endpoints as
unconstrained. In the functional mode these are the SI pins of the 16
chains' first flip-flops, whose check ``scan_en`` at 0 turns off, and the
first stages of the four reset synchronizers, which only ``set_max_delay``
bounds (20). In shift they are the D pins fed by the functional inputs and
the resets, whose check ``scan_en`` at 1 turns off (248). In both modes the
41 spare flip-flops are reported as unclocked registers, because their
clocks are tied low. Run r13's readback found exactly these, and the same
under the committed constraints.

To time shift mode flat in OpenSTA you must read the kit's clock gate
(``ICGx*``) without the ``when`` condition on its clock arc. With ``test_mode``
at 1 its SE pin is 1, the timer then finds no clock edge through the gate,
and the registers behind the gates go untimed. The sign-off and the
readback read a copy of the kit's sequential Liberty with that condition
taken out (``flow/liberty_copies.tcl``).

The memories have typical-only black-box views, so their timing at SS and
FF is the typical view with a 10% derate, and their paths, power and IR
drop are estimates. In run r13 the DRC deck ran on 92 of the die's 459
windows, as sign-off does at this size. The kit has no LVS deck, so
sign-off traced the metal and vias to the pins.

Metal-only changes
------------------

The block carries clusters of spare cells, placed and routed with the
rest, so that a late fix can be made on the same base layers (the
specification, "ECO"); release 2.0 has 41 clusters (738 cells) and uses
none of them. A change starts from the released final layout of a build,
whose DEF must have the checksum recorded at release
(``eco/release_final.sha256``), reconnects spares and reroutes the nets
that it touches, and it can move any wire near them. It keeps the cells
and their places, fill included, the pins and the outline. The views
change as follows:

===================================  ===================================================
View                                 After a metal-only change
===================================  ===================================================
GDS                                  New: wiring and vias change, the base layers do not
Netlist, SPEF                        New: reconnected spares and rerouted nets
Timing models, plain SDC             New: written again from the new netlist and SPEF,
                                     since rerouting moves clock and data timing
Spare map                            New: the used spares are marked
Offset table                         New: the tree's wires can move
LEF (outline, pins, blockages)       Unchanged
Pin table and pin order              Unchanged
Supply pins                          Unchanged
===================================  ===================================================

Take the whole set of a release together, because the GDS, netlist, SPEF
and models of one release belong to one layout. The flow rebuilds the
layout from the committed files, and rebuilds of one commit have given the
same DEF, which the recorded checksum confirms before any change starts.

Release 2.0
-----------

Release 2.0 has release 1.3's function: software sees release 1.3's
registers, with ID 0x46530002 and LOSS_HOLD in RESTORE_CFG bit 14, and
nothing else changes at the ports or in the register map. The syndrome
checker was rebuilt to a third of its size with the same cycles, so the
verdict still leaves the pins 8 cycles after a codeword's last input word
(9 at offset 0). For the chip's floorplan:

==========================  ===============================================  ==================
Item                        Release 2.0                                      Releases 1.0-1.3
==========================  ===============================================  ==================
Die                         262.980 x 165.240 um (43,455 um2)                276.264 x 173.340 um
Core                        260.820 x 163.080 um, 1.08 um inside the die     274.104 x 171.180 um
Pins                        757 on the south edge, same order and layers,    same order, step
                            step 0.343 um                                    0.360 um
Supply pins                 M7, as before, on the smaller die                M7
Memories                    Nine along the north edge, snapshot memories     same arrangement
                            at the west end, as before
==========================  ===============================================  ==================

Take every view from release 2.0's hand-off: the LEF and the pin table
change with the outline, and the GDS, netlist, SPEF, timing models, plain
constraints, offset table and spare map are those of the new layout.

Release 3.0
-----------

Release 3.0 is release 2.0's block closed for the faster grade. The one
layout is signed off at both clocks ("Speed grades"), and you take the
same views for either grade, except the plain SDC:

============================================  =================================================
View                                          Clock
============================================  =================================================
GDS, LEF, netlist, SPEF, pin table,           Both grades (one layout)
offset table, spare map
Timing models (``fsync_*.lib``)               Written at 876.8 ps, checked against a model
                                              written at 964.5 ps, and valid at both
``fsync_func_*.sdc``, ``fsync_shift_*.sdc``   Line clock, ``wclk`` 964.5 ps
``fsync_1140_*.sdc``                          Faster grade, ``wclk`` 876.8 ps
============================================  =================================================

The die, the core, the pin order, every pin's layer and place and the
supply pins are release 2.0's, so the chip's floorplan does not change.
``make signoff`` reads the hand-off's LEF back and compares each pin and the
die with a table made from release 2.0's layout (flow/release_2.0_outline.csv).
Software sees release 2.0's registers, with ID 0x46530002, and the ports
behave as in release 2.0 in every cycle. The verdict leaves the pins as
many cycles after a codeword's last input word as before:

===============================  ======  ===========  ===========
Lock offset                      Cycles  At 964.5 ps  At 876.8 ps
===============================  ======  ===========  ===========
Any but 0 (the workload)         8       7.72 ns      7.01 ns
0 (the hunt run)                 9       8.68 ns      7.89 ns
===============================  ======  ===========  ===========

The own checks measured these cycles on the RTL and on the routed netlist
at both periods in run r14.

Release 4.0, the corner derivative
----------------------------------

Release 4.0 is the block for a chip that places it in a corner, with the
receive equalizer against the block's south edge and the LDPC decoder
against its east edge. It is release 3.0's RTL and synthesized netlist in
a square outline of its own, laid out and timed at the line clock alone
("Tropea-FSYNC specification", section "Corner derivative"). Its layout
passed the sign-off with ``signoff/fsync_corner.toml`` in run r16, but it
is not yet released, because its timing model is optimistic by up to
7.3 ps on the setup of ``rx_soft[0]`` at SS and nearby inputs that reach
the same register (README, Open items). Until that is fixed, time those
inputs against the flat netlist and parasitics, or keep 7.3 ps of margin
on them; their flat slack at the pin's budget is 181.7 ps. The figures
below come from its routed layout (run k3, whose final DEF r16 rebuilt).
Its hand-off views are written by ``make handoff LAYOUT=corner`` into
``build/corner/handoff``, named ``fsync_corner``. For the chip's floorplan:

======================  ==========================================  ==============================
Item                    Release 4.0                                 Release 3.0
======================  ==========================================  ==============================
Die                     209.142 x 209.250 um (43,763 um2)           262.980 x 165.240 um
Core                    206.982 x 207.090 um, 1.08 um inside the    260.820 x 163.080 um
                        die
Signal pins             457 south, 195 east, 105 west, none north   757 south
Pin layers              M5 and M7 south, M4 and M6 east and west    M5 and M7
Supply pins             M7, 19 straps of each net                   M7, 24 straps of each net
Memories                Six along the north edge, three under       Nine along the north edge
                        their west end, snapshot memories at the
                        north-east corner
Cell name of the views  ``fsync_corner``                            ``fsync``
Clock grades            Line clock (``wclk`` 964.5 ps)              Line clock and 876.8 ps
======================  ==========================================  ==============================

Because the cell names differ, both layouts' views can stand in one
library, and neither abstract replaces the other.

The pins follow ``flow/pin_order_corner.txt``, which gives each edge's
order, and the specification's section "Corner derivative" gives the
reasons.
Positions are pin centres in run k3's DEF, along the edge: x from the west
on the south edge, y from the south on the east and west edges.

======  =====================  ==============================================  =====  ========  ========
Edge    Group                  Pins                                            Count  From, um  To, um
======  =====================  ==============================================  =====  ========  ========
South   Taps and verdict       ``tap_coef[0:255]``, ``tap_valid``,             262    1.980     119.440
                               ``tap_restored``, ``vrd_*``
South   Line controls          ``wrst_n``, ``wclk``, ``rx_valid``              3      119.868   120.780
South   Soft input             ``rx_soft`` lanes 0 to 47                       192    121.232   207.132
East    Lanes 0 to 23          ``dec_soft[0:95]``                              96     2.028     74.128
East    Decoder flags          ``dec_valid``, ``dec_start``, ``dec_frame``     3      74.892    76.428
East    Lanes 24 to 47         ``dec_soft[96:191]``                            96     77.136    149.244
West    Fabric stream          ``cfg_in_*``, ``cfg_out_*``                     68     2.028     18.832
West    Clocks, resets, test   ``fclk``, ``frst_n``, ``sclk``, ``test_mode``,  5      19.068    20.076
                               ``scan_en``
West    Scan ports             ``scan_in[0:15]``, ``scan_out[0:15]``           32     20.304    28.044
======  =====================  ==============================================  =====  ========  ========

Neighbouring pins alternate between the edge's two layers, starting with
``tap_coef[0]`` on M5, ``dec_soft[0]`` on M4 and ``cfg_in_data[0]`` on M4,
and each is moved to the nearest track of its layer (M4 every 48 nm and M6
every 64 nm across the east and west edges). In run k3's DEF, pins on one
layer stand apart by:

======  ======  ==============  ===============
Edge    Layer   Apart, um       Neighbours, um
======  ======  ==============  ===============
South   M5      0.864 to 0.912  0.396 to 0.500
South   M7      0.896 to 0.960
East    M4      1.488 to 1.536  0.684 to 0.804
East    M6      1.472 to 1.536
West    M4      0.432 to 0.528  0.188 to 0.300
West    M6      0.448 to 0.512
======  ======  ==============  ===============

The shapes sit on the die edge. On the south edge they are release 3.0's
(0.024 x 0.084 um on M5, 0.032 x 0.070 um on M7), and on the east and
west edges they measure 0.084 x 0.024 um on M4 and 0.070 x 0.032 um on
M6, the long side across the edge. As in release 3.0, the block uses M1 to
M7 and nothing above.

The supply pins are of release 3.0's kind: vertical M7 straps across the
core, 0.544 um wide, each net at a 10.8 um pitch, with the first ``VSS``
strap centred 2.0 um from the core's west edge. The square core takes 19
of each. In run k3's DEF the ``VSS`` centres lie at x = 3.080 + 10.8 k um
and the ``VDD`` centres at x = 4.168 + 10.8 k um (k = 0 to 18), from
y = 1.071 to 208.179 um. Feed them as "Supplies" describes. The block's
own static drop in run r16's sign-off is 1.18% on VDD and 1.67% on VSS,
against release 3.0's 0.62%.

``wclk`` enters on the south edge at x = 120.336 um on M7, between
``wrst_n`` and ``rx_valid``, at the west end of the ``rx_soft`` lanes, so
that the equalizer forwards it beside the data that it clocks. ``fclk``
(M4, y = 19.068 um) and ``sclk`` (M4, y = 19.548 um) enter on the west
edge. The port budgets are the line clock's of "Clocks", counted from the
block's own mean register arrival, which is 312.5 ps at SS in run r16's
sign-off. The port registers stay within 8.6 ps of it on the south edge
and 11.2 ps on the east edge (``make port-skew``), inside the sign-off's
48.2 ps.

Software sees release 3.0's registers, with ID 0x46530002, and the ports
behave as in release 3.0 in every cycle, since the netlist is release
3.0's. Counting the cycle in which a word is on ``rx_soft`` as cycle 0
(the specification, section "Latency and throughput"):

=========================================  ======  ===========
Event                                      Cycles  At 964.5 ps
=========================================  ======  ===========
Aligned word, any lock offset but 0        3       2.89 ns
Aligned word, lock offset 0                4       3.86 ns
Verdict, any lock offset but 0             8       7.72 ns
Verdict, lock offset 0                     9       8.68 ns
=========================================  ======  ===========

An aligned word at ``dec_soft`` counts from its last input word, and the
verdict from the codeword's last input word. The own latency check gave 8
and 9 cycles for the verdict on the RTL and on the derivative's routed
netlist of run k3 at 964.5 ps, as on release 3.0's.

Open items
----------

The specification lists two stand-ins in section "Open items". Both need an
RTL change and a new run, and the pins, the outline and the supply pins stay
as they are.

=====================  ==========================================================================
Item                   State and effect at the chip
=====================  ==========================================================================
LDPC base matrix       A stand-in of the standard's shape (12 x 69 circulants of 256 bits, 384
                       punctured bits) with shifts of its own. Codewords of the standard's code
                       would fail far more checks than CHECK_LIMIT allows, so they would be
                       judged errored and the taps would not adapt
Sync pattern           ``0xC5E51840FD59BB49`` stands in for the 50G-PON PSync value. The block
                       would not lock on a standard stream, and ``dec_valid`` would stay 0
=====================  ==========================================================================
