Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below comes with the case that showed
it. No requirement was eased to fix one. Findings R15 to R18 come from a
second reading of the plan, P1 to P3 from the review of release 1.1's
power recovery (clock gates on the memories), E1 to E3 from the review
of release 1.2's ECO path (spare cells and a metal-only change), F1 to F5
from the review of release 1.3's change of function, G1 to G5 from
the review of release 2.0's plan (area recovery and a new outline), H1
to H5 from the review of release 3.0's plan (the faster grade), and I1 to
I4 from laying out the corner derivative (the specification, "Corner
derivative").

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 125 us frame is 129,600 words and 129,596 = 359 x 360 + 356, so a
       codeword count that runs across the PSBd takes in the next PSBd and
       slips every later codeword; one that restarts at the PSBd never
       judges the cut codeword.
     - Serious
     - The last codeword of a frame is shortened to R = (L − 4) mod 360
       words, with the missing information bits taken as 0, and is judged at
       its own last word. R is 0 or at least 56, L is at least 364, and a
       length write takes effect at the next frame start.
     - Testbench run ``frames``
   * - R2
     - After a wclk reset the snapshot macros hold nothing, and the first
       restore reads an unwritten address: X in simulation, random taps in
       silicon.
     - Serious
     - A 7-bit fill count in flip-flops, cleared by the wclk reset. An empty
       store restores the default taps, and a look-back beyond the count
       takes the oldest set. Reads of unwritten entries return 0.
     - Testbench run ``restore``
   * - R3
     - With a run length of 1, a clean codeword followed by an errored one
       restores while the clean one's tap updates and snapshot write are
       still pending, so the restored set is stepped and stored under the
       wrong tag.
     - Serious
     - A restore cancels the release in progress and any waiting release,
       with their tap updates and snapshot writes, and has priority at the
       snapshot macros. A run length of 0 turns run restores off.
     - Testbench run ``restore``
   * - R4
     - An fclk reset alone clears the FIFO write pointer while the wclk side
       still runs: Gray 0111 to 0000 changes three bits, and the read side
       pops stale entries.
     - Serious
     - Either reset resets the configuration path in both domains, in two
       phases: transfers stop first, pointers clear four cycles later.
     - Testbench reset runs
   * - R5
     - With the unscheduled mean at 300 ps, 3,072 accumulators at +40 ps push
       wclk insertion delay to about 380 ps, over the 350 ps limit.
     - Serious
     - The syndrome group is scheduled on the launch side (−40 ps), only the
       hunter's few state registers are late, and the unscheduled mean aims
       at 280 ps, with the limit taken at the latest sink.
     - The skew and insertion report after clock tree synthesis and after
       routing
   * - R6
     - With 28% of the registers at +40 ps, the others sit about 16 ps early
       against the all-sink mean that port budgets use.
     - Serious
     - Offsets are measured against the unscheduled registers' mean, groups
       are kept small, and port registers stay within 30 ps of the mean.
     - The offset table and the sign-off clocks check
   * - R7
     - A tree offset shrinks to about 0.55 of itself at FF while the macros'
       55 ps hold does not, so −50 ps at SS gave no hold relief at FF.
     - Minor
     - S1 and S2 at −75 ps at SS (about −41 ps at FF).
     - The offset table at both corners and the hold-buffer area report
   * - R8
     - Every 64-symbol window covers all 48 lanes, so scorers cannot sit over
       their own lanes.
     - Minor
     - The window runs as a bus across the lane section, the first score
       stage sums per lane group in lane order, and the second reduces in a
       compact block.
     - The first placement's congestion map
   * - R9
     - Chains ordered by placement alone enter scheduled groups thousands of
       times, each entry costing shift-mode hold at FF.
     - Minor
     - Chains are ordered by clock group, then by placement.
     - The chain report and shift-mode hold at FF
   * - R10
     - The aligned word needs the end of the previous input word, which has
       left the window when a new offset arrives.
     - Minor
     - The shifter reads the window's two oldest words, and the decision
       reaches it before aligned word 4 of the frame.
     - Testbench run ``hunt`` (offsets 33 to 47)
   * - R11
     - At offsets 33 to 47 the first PSBd word leaves the shifter before lock
       is declared.
     - Minor
     - ``dec_valid`` changes only at codeword starts, so it rises with the
       first codeword after lock.
     - Testbench runs ``hunt`` and ``workload``
   * - R12
     - Snapshot tags taken from the live counters are two codewords late.
     - Minor
     - The hold buffer latches each codeword's tag at its first word.
     - Testbench run ``regs`` (snapshot readback)
   * - R13
     - At 48 offsets the outline sized for 32 is at 57% utilization.
     - Minor
     - The outline is derived from the chosen value of the sizing parameter;
       other values are simulated only.
     - The floorplan script and the simulations at 16 and 48 offsets
   * - R14
     - Slices of three macros straddle facing pairs.
     - Minor
     - Each macro's data is registered in its own channel, and a slice's read
       multiplexer spans two channels over M5 to M7.
     - The first placement's congestion map
   * - R15
     - A reset that asserts asynchronously reaches synchronously reset logic
       in mid-cycle: near an edge the decoder's address flip-flops clear
       while its strobe does not, and address 0 is written. ``wrst_n`` alone
       drops ``cfg_in_ready`` in mid-cycle.
     - Serious
     - Reset synchronizers sample the reset on the clock, so it asserts and
       releases on an edge in every domain; the decoder clears at one edge,
       and a write is done whole or not at all.
     - Testbench reset runs (resets swept over each cycle of a transfer)
   * - R16
     - A silent line (sign 0, magnitude 0) satisfies every parity check and
       scores 0 against the pattern, so it stays locked, passes every
       codeword as clean and overwrites all 64 snapshots in 22 us.
     - Serious
     - A mismatch costs magnitude + 1, a candidate in a weak window never
       matches, and a codeword with more than WEAK_LIMIT weak words is
       errored. So the line loses lock and a good set is restored.
     - Testbench run ``lockloss``
   * - R17
     - A wclk reset in mid-packet leaves the fabric sending the rest of the
       packet, which the cleared decoder takes as a header; a cut response
       shifts the fabric's framing.
     - Serious
     - Framing and the count of outstanding requests are kept on the fabric
       side under ``frst_n`` alone. Packets are two words and complete
       normally after the reset, and each request lost in the reset is
       answered ABORTED.
     - Testbench reset runs
   * - R18
     - ``rx_valid`` low had no defined meaning: counters that wait slip
       every later codeword boundary by one word, and a gap breaks the
       decoder's 48 symbols per cycle.
     - Minor
     - ``rx_valid`` low marks a word time with unusable symbols: counters
       advance, the symbols go out as erasures, ``dec_valid`` is unaffected
       and the codeword is errored.
     - Testbench run ``lockloss``
   * - P1
     - The clock gate wrapper's ICGx1 drives a 25 fF memory clock pin with
       about 150 ps of delay and 300 ps of slew at SS, past the memory
       view's 227 ps table, and one gate for a bank (three pins, about
       200 um of wire) exceeds its maximum load. Clock gates are barred
       from repair, so nothing would size it up.
     - Serious
     - One ICGx8DC for each memory, behind its own wrapper
       (``memory_clock_gate``), driving that memory's clock pin alone:
       37 ps and 45 ps into 28 fF at SS.
     - Run e1 (the cells' delay and slew); in release 1.1 the sign-off's
       electrical, clocks and equivalence checks, and the timing report's
       slew at each memory clock pin
   * - P2
     - The memory subtree is already the shortest path from the root. A
       gate in series behind each leaf puts the memories near 370 ps at SS
       (latest sink over 350 ps, hold into the memories about −40 ps at
       FF); a strong gate in series still moves S1 to about −44 ps.
     - Serious
     - The gate takes the place of the memory's leaf buffer, one gate for
       each memory. Run e1 put the farthest memory at 230.5 ps at SS, the
       latest sink at 325.4 ps and hold into the memories at +8.9 ps at FF
       before hold repair, ahead of the RTL change.
     - Run e1; in release 1.1 the offset table at SS and FF and the
       sign-off's hold at FF
   * - P3
     - ``flow/cts.tcl`` found the memory sinks on the wclk root net only
       and drove every tree cell by its input A. With gates it would stop
       on an empty group, or trim the gates' clock pins and leave the
       memories later by the gate's delay, while the offset table measures
       the memory pins.
     - Serious
     - The tree stage finds each memory's clock pin by query, steps back
       to its gate, joins the gate's clock pin to the tree, trims and
       tabulates the memory pins, drives tree cells by their clock pin and
       keeps the gates with the protected clock cells. It writes its
       offsets, and the offset table on the tree stage must repeat them
       within 3 ps.
     - The offset table run on the tree stage in every build, and the
       offset table of release 1.1
   * - E1
     - The ECO stage cannot rewire a dont-touch cell: OpenDB refuses to
       connect or disconnect a pin of a dont-touch instance, and the plan
       made every spare dont-touch, as the memory clock gates and pin
       buffers already are. ``global_connect`` skips dont-touch cells, so
       spares made dont-touch before their supplies are joined stay off
       the rails, and a dont-touch spare flip-flop stops the tree stage.
     - Serious
     - The spare stage joins the supplies first and then sets dont-touch on
       spare gates and tie cells only, leaving spare flip-flops free. The
       ECO stage clears dont-touch on each cell whose pins it changes and
       sets it again afterwards.
     - The first change list's run, which rewires two dont-touch memory
       clock gates; the sign-off's grid and LVS checks of release 1.2
   * - E2
     - The router does not keep the wiring around an ECO. Detailed routing
       also moves neighbouring nets and clock trunks, and on a routed block
       it can stop on untouched nets with DRT-1231; slack then moved by up
       to 7 ps, the whole hold margin at FF. ``[frozen]`` compares clock
       tree cells, places and sinks, not wires, so it cannot show that
       other wiring was kept.
     - Serious
     - Spares are placed after the stitched global placement and the flow
       re-closes the layout. The ECO stage claims nothing of other wiring,
       retries once after DRT-1231 with the named nets' wires destroyed and
       lists them, and the sign-off of the final layout judges timing, skew
       and offsets again.
     - The release run's sign-off, offset table and frozen figures (nets
       rerouted)
   * - E3
     - Extraction before writing loses the router's patches, so a base
       database and DEF written after extraction would lose them, and the
       routing and DRC checks would fail.
     - Serious
     - The base and final stages write database, DEF and netlist first,
       then extract and write the SPEF. The ECO stage saves its database
       before it extracts for its slew report.
     - The sign-off's routing and DRC checks of release 1.2
   * - F1
     - A bit LOSS_RESTORE with reset 1 would be cleared by every
       RESTORE_CFG write of release 1.2's software and of the existing
       cases, which write reserved bits as 0, so loss restores would vanish
       from the regenerated expectations.
     - Serious
     - The bit is LOSS_HOLD with reset 0: at 0 a loss restores as in
       release 1.2.
     - The regenerated cases of release 1.3, which differ from release
       1.2's only in the ID read and the RESTORE_CFG read-back
       (``make loss-hold-case-diff``)
   * - F2
     - At LOSS_HOLD 1 the release under way is not cancelled, so the plan's
       "no tap_valid after a loss" is wrong.
     - Serious
     - The release in progress and the waiting releases complete, publish
       with ``tap_restored`` 0 and write their snapshots. The specification
       gives how far such a release can reach into the next lock.
     - The bench run ``losshold``, each part with a release under way at
       the loss
   * - F3
     - Gating the whole restore trigger also drops the run count's clear,
       so RUN_LENGTH - 1 errored codewords and the cut codeword's errored
       verdict would restore right after a loss at 1.
     - Serious
     - Only the trigger's cancel and restore loads take the gated loss; the
       run count's clear keeps the loss. In the layout the gate that makes
       the inverted trigger for cancel and pending alone takes LOSS_HOLD.
     - The run-count part of the bench run ``losshold``, at 1 and at 0
   * - F4
     - A copy whose design file keeps root paths, or a bench that reads the
       root's cases, judges release 1.2 and passes, and a sign-off run
       inside the copy skips the lock.
     - Serious
     - The copy's design file is written with the copy's path as prefix and
       checked, the patched bench reads the copy's cases, and the sign-off
       runs from the project's root.
     - ``make loss-hold-design-cases`` (two spoiled design files) and the
       regs run, which reads ID 0x46530002
   * - F5
     - Growing ``flow/eco.tcl`` or reusing release 1.2's ``eco`` and
       ``final`` stages would change release 1.2's rebuild and make
       ``[frozen]`` compare release 1.3 with itself.
     - Serious
     - The change has its own script, stage folders and targets, starts
       from a copy of release 1.2's final DEF, and only from the recorded
       checksum.
     - Release 1.2's DEF checksums in the release run, and
       ``make loss-hold-start-cases``
   * - G1
     - The verdict has 3 cycles of headroom at its worst offset, not 4.
       Four more cycles give 12 at the workload's offset 17, which the
       bench figure and the own check read and pass, and 13 at offset 0,
       which no check read.
     - Serious
     - The recovered syndrome checker keeps the verdict's cycles, so the
       model and every case are unchanged. A recovery may take at most 3
       more cycles, with the specification, the model and the unit
       testbench changed together.
     - ``make measure-latency``, which reads the hunt run (offset 0, 9
       cycles) as well as the workload (8) on the RTL and the netlist
   * - G2
     - The change of function's patch points the bench at the copy's case
       folder, so the whole patch applied to the root fails the lock and
       every case run.
     - Serious
     - Every hunk is applied to the root but that line, and the lock passes
       before anything else lands.
     - CI's lock and bench items
   * - G3
     - The case generator lays its scenarios out for groups of 16, so at
       another ``SCORED_OFFSETS`` it raises on the workload's lock at
       offset 17 and writes no cases, and a band with a floor could invite
       logic added for the count.
     - Serious
     - ``SCORED_OFFSETS`` is the only thing that may raise the count; if it
       changes, the scenarios are rewritten for the new groups and the
       changed cases listed.
     - The hunt run's dwell count and the record of the size counts
   * - G4
     - The change of function's stage starts behind release 1.2's
       final-DEF checksum, which a 2.0 layout fails before any case is
       read, and the electrical stage's cases pick pins from release 1.2's
       placement.
     - Serious
     - Both stages start from release 2.0's own final layout of the same
       build, and their cases are picked again from it.
     - Both stages' spoiled cases and the start's checksum case in
       ``make signoff``
   * - G5
     - The hold buffer's clock gates take ``test_mode`` on their SE pins,
       and the scan-enable tree drives scan flip-flops only, so rebuilding
       that tree leaves the long ``test_mode`` branches (263.7 ps of slew)
       as they were.
     - Minor
     - ``test_mode`` is buffered for each hold-buffer channel by the
       placement stage.
     - The run record's slew at those pins and the sign-off's electrical
       check
   * - H1
     - Port budgets given as shares of the period would have eased 390,
       430 and 480 ps by 35 to 44 ps at 876.8 ps, though the neighbours'
       delays at the pins do not shrink with the clock.
     - Serious
     - The grade's limits keep the same budgets in ps as the line clock,
       and the constraints keep them outside the period variable.
     - The grade's ``timing`` port items and ``sdc`` check: passed on
       release 2.0's layout in run f1 (24 of 24 ``sdc`` items) and on
       release 3.0's in run r14
   * - H2
     - The worst path ends at the pin register, so "register at the pin"
       cannot fix it, and a stage there moves the window's weak flags or
       ``dec_soft`` against the locked bench.
     - Serious
     - Smaller sums at the pins with the rest of the adder tree behind the
       register, or a listed later capture clock within port skew.
     - The locked bench at both clocks and the grade's setup at SS: run r14
       passes at 876.8 ps (+24.6 ps; the path from ``rx_soft`` to the
       partial sums is no longer the worst), and ``make rx-compare`` shows
       the input capture equal to release 2.0's in every cycle
   * - H3
     - ``shift.sdc`` bounds the functional ports at 964.5 ps, so the grade's
       ``sdc`` check would fail on its longest ``set_max_delay`` whatever
       ``func`` gives.
     - Serious
     - One period variable in every wclk bound of both modes, set by each
       configuration.
     - The grade's ``sdc`` check in CI's early sign-off and in runs f1 and
       r14 (``max_delays_ns=0.8768``)
   * - H4
     - The bench and the power workload run at the line clock unless told
       otherwise, so the grade's power and IR drop would be judged on the
       wrong activity or fail.
     - Serious
     - The grade's configuration names a design description with wclk at
       876.8 ps, from which the sign-off takes the bench's period.
     - The grade's ``bench`` check in CI (passes at 876.8 ps), and its
       ``gatesim``, ``power`` and ``ir`` checks in run r14 (50.1 mW, IR
       drop 0.67%)
   * - H5
     - A fallback to a new outline would fail the locked die-area goal, the
       floorplan check and the pin readback, and change the chip's
       floorplan, which this release exists to avoid.
     - Serious
     - No new outline: the closure shares about 345 um2 of cell area by
       class, and a miss is listed.
     - The own utilization check (53.74% in run r14, 235.2 um2 over
       release 2.0) and the readback against release 2.0's pins and die
       on r14's build
   * - I1
     - M5 and M7 run vertically, so on the east or west edge every pin of
       one layer would stand on one track, and the floorplan check's
       spacing and track tests would fail on the 195 east pins and the 105
       west pins.
     - Serious
     - The east and west edges take the horizontal M4 and M6, alternating
       from pin to pin, and the south edge keeps M5 and M7. Each edge's
       layers are a layout setting.
     - The floorplan check on the derivative's stitched DEF, which CI
       runs, and its spoiled case with an east pin on M5
       (``tests/cases/floorplan/corner``), which fails the layer and
       track tests. The readback's outline comparison holds each edge to
       its layer pair too, and its case with an east pin on M5
       (``tests/cases/outline/corner``) fails it
   * - I2
     - The build stamps tie synthesis to the period, so the derivative
       would either be synthesized again at 964.5 ps, which is not release
       3.0's netlist, or be laid out at 876.8 ps, where repair spends area
       against the wrong clock and the route stage stops below −20 ps on a
       path that keeps about 67 ps at 964.5 ps.
     - Serious
     - The derivative reads release 3.0's netlist by its recorded checksum
       and runs its own stages at 964.5 ps, with their own stamps and
       thread count.
     - The netlist checksum check, which every derivative build runs
       before its floorplan, and the period in every derivative stamp
       (``wclk 964.5`` at six threads in run k1)
   * - I3
     - Both layouts' views would define a cell ``fsync``, so a library that
       holds both keeps one abstract, and the second chip can get release
       3.0's block in its square slot while each layout's readback passes.
     - Serious
     - The derivative's views are named ``fsync_corner``.
     - The readback case that loads both layouts' views in one session
       (``make handoff-library-case``), which finds the two macros of
       different sizes and fails on copies of the derivative's views named
       ``fsync``
   * - I4
     - The outline step lays out release 3.0's row of nine memories, about
       216.5 um long with its channels, so it stops on every square under
       the area goal, whose side is about 208 um.
     - Serious
     - The derivative has a memory plan of its own: two rows in the north
       and west and the snapshot memories at the north-east corner, which
       the outline step lays out in each core before it settles the
       square.
     - ``make outline LAYOUT=corner``, which prints its core, die and
       memory checks without error (on run k1's commit: core 206.982 x
       207.090 um, die 43,763 um2, narrowest channel 9.956 um)
