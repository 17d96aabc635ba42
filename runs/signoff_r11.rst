r10 and r11: release 1.2 rebuilt, and release 1.3's change of function
======================================================================

r10: release 1.2 on a new machine
---------------------------------

r10 ran ``make signoff`` in the working build, which started empty on this
machine, on commit 70c2122 (release 1.2's layout content of a2d1d42 plus
the locked limits of ``fsync_eco``), with the Makefile's pinned thread
counts. It rebuilt synthesis through the final views, and its DEFs have
the checksums that the clean ``make signoff`` of a2d1d42 on another machine
gave:

=========================  ================================================================
DEF                        sha256
=========================  ================================================================
``build/base/fsync.def``   ec7410a23704b7a3f1095cbfd78fece8ab8c83a8a6ab2ebcbeaa16ae7095e63c
``build/final/fsync.def``  168fc1fdb34aeface83495f09edbfeb4a8322e1a4a73219051b7804774c9dba9
=========================  ================================================================

So this machine builds release 1.2's layout exactly, and nothing had to be
explained before the change was built on it. The final checksum is
recorded in ``eco/loss_hold/release_1.2_final.sha256``. The verdict, with
every figure of r8 repeated (setup +21.8 ps, hold +8.7 ps, 49.30 mW,
IR 0.59%, 72,791 cells, 26 nets rerouted by the first change list)::

    SIGNOFF PASS fsync: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    own checks on final: PASS
    eco cases: the stage stopped on every spoiled change list
    handoff readback: PASS (112 comparisons within 5 ps, 64 bound ports listed)

The sign-off took 36 min, longer than r8's 25 min, because other runs
shared the machine.

r11: the change of function
---------------------------

r11 ran ``make loss-hold-signoff SIGNOFF_FLAGS=--record`` in the same
build on the content of 860817b: the copy with ``eco/loss_hold/function.patch``,
synthesis of the patched RTL, the start copied from r10's final layout
after its checksum passed, the change list ``eco/loss_hold/function.eco``
and the final views, then the whole sign-off with ``signoff/fsync_eco.toml``
(35 min, 12 cores). The own checks, the hand-off views with their readback,
the changed paths and the timing report followed as separate targets, on
the same layout. Afterwards the ECO stage ran once more with the spare map
naming the change list by its path; its final DEF and GDS have the same
checksums as those signed off (cb16b1da... and cf492b8c...). The verdict::

    SIGNOFF PASS fsync_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed
    PASS  goals        7 of 7 items passed
    own checks on final: PASS
    handoff readback: PASS (112 comparisons within 5 ps, 64 bound ports listed)

``record`` was not applicable because r11 wrote the 15 figures of
``fsync_eco`` into runs/signoff.csv, which the release commit holds.

The change
----------

The stage took nine lines and eight spares, all within 27 um of their
pins, and rerouted 27 nets with no router violation:

=====  ==================================  =======================  ==========================================
Line   Change                              Spare                    Nets of release 1.2 used
=====  ==================================  =======================  ==========================================
11     LOSS_HOLD flip-flop                 spare_c02_SDFHx1_0       clock ``clknet_0__011777_``, SI from
                                                                    ``look_back[5]``, SE ``scan_en_0_24``
12     Its next state, !reset and bit 14   spare_c02_NOR2x1_0       ``net3621`` (reset), ``_001017_``
                                                                    (req_wdata[14] inverted)
18     LOSS_HOLD, true                     spare_c02_INVx2_1        moves ``_097098_/A1`` off !lock_lost
23     Read data bit 14, inverted          spare_c02_INVx2_0        ``_045875_``
24     Read data bit 14 with LOSS_HOLD     spare_c02_OAI21x1_0      ``_038844_`` (RESTORE_CFG read, inverted);
                                                                    moves ``_103201_/B2``
30     FRAME_LEN bit 0 alone               spare_c02_NOR2x1_1       ``_000277_``, ``_000996_``; moves
                                                                    ``_084790_/A1``
31     ID bit 0 removed                    tie-low of cluster c02   moves ``_084790_/A2`` off !select[1]
37     ID select, inverted                 spare_c02_NAND2x1_0      ``_024845_``, ``_000998_``
38     Read data bit 1 with the ID         spare_c01_OAI21x1_0      ``_024702_``, ``_046097_``; moves
                                                                    ``remap18801/B``
=====  ==================================  =======================  ==========================================

Release 1.2's netlist has no net ``trigger``. The cone of the lock-loss
flip-flop's output (``_010237_``, !lock_lost) was traced: it feeds
``_097098_`` (OA33x2, all three A pins, with the run condition's
complement on the B pins), ``_103510_`` (EVENTS.LOCK_LOST), and
``_103595_`` (the run count's clear). ``_097098_`` makes the inverted
restore trigger, and its only loads are the D logic of ``u_snap.cancel``
and of ``u_snap.pending``, so moving its A1 onto LOSS_HOLD gates exactly
the cancel and restore loads, and the run count's clear keeps the loss.
The ID's constant bits are merged into the read mux by synthesis: no net
equals the ID select. ID bit 0 is made by ``_084790_`` (OA211) together
with FRAME_LEN bit 0, as (frame_len[0] or !select[1]) for select 1 or 3;
ID bit 1 had no term. The nets were chosen by evaluating every net of the
cones over random vectors of the select codes and register values, and the
edited netlist was checked the same way before layout: the trigger is
(lock_lost and not LOSS_HOLD) or the run condition, read data bits 0, 1
and 14 change only at the ID and RESTORE_CFG selects, and the other 29
bits not at all. The sign-off's equivalence check then proved it.

Equivalence and gate simulation
-------------------------------

::

    PASS  equiv        6 of 6 items passed
        outputs     491 of 491 outputs proved equal to the synthesised netlist
        registers   10378 of 10378 registers' next states proved equal to the synthesised netlist
        clocks      10367 of 10367 registers' clocks and edges proved equal to the synthesised netlist
        resets      10367 of 10367 registers' resets and sets proved equal to the synthesised netlist
        macros      1553 of 1553 macro inputs proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed
        note: not a full proof: 1143 of 32586 compare points rest on 20000 random cycles
    PASS  gatesim      22 of 22 items passed
        final/test=losshold   passes from seed1, seed2, seed3, ones
        final/test=regs       passes from seed1, seed2, seed3, ones

Release 1.2's run r10 has 10377 registers in the same check, so the spare
flip-flop is the one new register, paired with the RTL's
``u_cfgr.loss_hold``. The 11 runs of the patched bench pass on the
resynthesized netlist and on the changed layout's netlist from three random
starts and from all ones.

Frozen figures
--------------

=================  =======  ============================================
Figure             r11      Meaning
=================  =======  ============================================
cells_added        0        against release 1.2's final DEF of r10
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      27       the 27 nets that the stage touched
base_layers        kept     0 changes
pins, pin_order    kept     0 changes
outline            kept     0 changes
=================  =======  ============================================

Changed paths
-------------

``make loss-hold-paths`` times the changed layout on the sign-off's
parasitics, a session for each mode and corner. Worst slack through each
new path (ps):

========================  ==========  =========  ================================================
Path                      Setup, SS   Hold, FF   Worst end
========================  ==========  =========  ================================================
LOSS_HOLD next state      +740.8      +30.0      ``spare_c02_SDFHx1_0/D``
Out of LOSS_HOLD          +556.7      +39.9      ``u_snap.pending[0]`` (setup), chain 2 SI (hold)
Gated restore trigger     +135.3      +65.1      ``u_snap.pending[0]``, ``u_snap.cancel``
Read path of bit 14       +73.8       +86.1      ``u_rsp_fifo.entries[*][14]``
ID bit 0                  +449.9      +138.3     ``u_rsp_fifo.entries[0][0]``
ID bit 1                  +120.2      +107.1     ``u_rsp_fifo.entries[*][1]``
Scan in (shift)           +9787.4     +45.2      ``spare_c02_SDFHx1_0/SI``
========================  ==========  =========  ================================================

The block's worst paths are those of release 1.2: setup +21.7 ps (was
+21.8), hold +8.3 ps at FF (was +8.7); the sign-off's timing groups passed
at SS, TT and FF in both modes.

Clock and scan of LOSS_HOLD
---------------------------

The flip-flop's clock joins ``clknet_0__011777_``, the net behind
RESTORE_CFG's clock gate (``u_cfgr.g_reg_gate[4]``, enable: the decoder's
RESTORE_CFG write or the reset), so it is clocked exactly when RESTORE_CFG
is written. That branch, from ``make loss-hold-paths``:

==============  =====  ===========  ===========  ==========
Layout          Sinks  Latest, SS   Skew, SS     Skew, FF
==============  =====  ===========  ===========  ==========
Release 1.2     14     333.3 ps     0.5 ps       0.6 ps
Release 1.3     15     334.8 ps     1.1 ps       1.1 ps
==============  =====  ===========  ===========  ==========

The offset table before and after:

=======================  ============  ============
Item, SS                 Release 1.2   Release 1.3
=======================  ============  ============
S1                       −79.5 ps      −79.5 ps
S2                       −68.7 ps      −68.7 ps
S3                       −8.6 ps       −8.6 ps
S4                       −8.2 ps       −8.2 ps
Latest sink              334.8 ps      334.8 ps
Unscheduled skew         39.7 ps       39.8 ps
Unscheduled mean         309.4 ps      309.4 ps
S1 at FF                 −43.5 ps      −43.4 ps
=======================  ============  ============

The flip-flop follows ``u_cfgr.look_back[5]`` in chain 2, which now holds
672 flip-flops, and ``build/loss_hold/eco/scan_chains.tsv`` describes it;
the own checks' scan shift test returned the pattern through all 16 chains
of the changed netlist.

Own checks of the changed layout
--------------------------------

::

    scan_shift_test: 16 chains returned the pattern
    four_state_reset_test: 11 control outputs known after reset
    measure: utilization 52.56 %, limit 52 to 54 %
    measure: hold_buffer_area 1.57 % of standard-cell area, limit under 10 %
    measure: slvt_share 6.21 % of cells, limit at most 25 %
    measure: verdict_latency_cycles 8, limit at most 12
    own checks on final: PASS

Cases
-----

``make loss-hold-case-diff`` regenerated the 24 files of the model's cases
with the patched model. All equal the copy's, and they differ from
release 1.2's only here:

- ``regs/expect.txt``: the two ID reads, ``rsp 46530001`` to ``rsp 46530002``,
  and the RESTORE_CFG read-back of an all-ones write, ``00003fff`` to
  ``00007fff``;
- ``regs/cfg.txt``: the comment of that read-back;
- ``losshold/``: new (cfg.txt, expect.txt, line.hex).

The spoiled inputs of the change stopped or failed as they must: 29 change
lists (``function eco cases: the stage stopped on every spoiled change
list``), two design files naming files outside the copy, and a start DEF
with a changed die.

Release 1.2's SLVT share
------------------------

Run r8 gave no cause for the SLVT share falling from 11.50% (r7) to 6.21%.
Synthesis is not it: the netlist is 3.98% SLVT in both releases, and the
stitched DEFs of both are equal. The tree stage's setup repair is. With
the spares placed, 1.2's tree stage started repair at −24.9 ps on 55
endpoints (TNS −429.3 ps), where 1.1's started at −8.4 ps on 5, and its
logic rebuild (RSZ-9903) rebuilt 5,499 cones against 145. It removed 5,585
synthesized cells, 5,250 of them in the syndrome checker and 3,652 of them
SLVT, and added 5,675 ``remap`` cells, 5,596 of them RVT and 62 SLVT. The
stage took the share from 10.69% to 6.36% (1.1: 10.88% to 11.69%), and
hold repair left 6.21%. Without the spares the count would be 6.28%. This
was found by rebuilding 5cf2b2d to its final stage (which repeated r7's
71,839 cells and 11.50%) and running both tree stages' repair step. The
note in runs/signoff_r6.rst that synthesis chose more SLVT cells is wrong.

r12: the release commit
-----------------------

r12 ran ``make signoff`` as one command on a fresh clone of b876cde, the
release 1.3 commit, with an empty build folder under /var/cache. It took
1 h 43 min of wall time (CI ran beside it for the first 20 min), peaked at
13.2 GB and ended without error::

    SIGNOFF PASS fsync: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fsync_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed   (each configuration)
    own checks on final: PASS                  (both layouts)
    handoff readback: PASS (112 comparisons within 5 ps, 64 bound ports listed)   (both)
    handoff spare cases: every spoiled copy failed
    copy design cases: every spoiled design file failed
    start cases: the checksum failed on a changed DEF
    function eco cases: the stage stopped on every spoiled change list

Release 1.2's base and final DEFs have r10's checksums, and release 1.3's
final DEF and GDS have r11's (cb16b1da..., cf492b8c...), so every figure
above holds for r12; its changed paths and clock branch repeat the tables
above. ``lock`` was not applicable in the clone's folder; r10 and r11, in
the working tree, passed it. CI (``.ci/run`` with an empty HOME) passed on a
clean clone of b876cde in 19 min 33 s, beside r12.

Not run or left open
--------------------

- The gate that ID bit 0 now shares with FRAME_LEN bit 0 reads frame_len[0]
  through a spare NOR2 in place of the old OR term; the check of it is the
  equivalence proof and the regs run, not a separate test.
- The tie-low output that ``_084790_/A2`` now uses also ties cluster c02's
  unused spare gates. The spare map lists no tie cell as used.
- The new shift-mode path out of LOSS_HOLD (to ``u_snap.pending[0]``,
  +9592.2 ps at SS) is a functional path timed in shift mode, not a scan
  path; its hold is the chain's, +39.9 ps.
- The configuration unit testbench's script (``tests/unit/run_cfg.sh``)
  of release 1.2 lacks the kit model of ``AOI22x1_ASAP7_75t_L``, which the
  reset synchronizer uses, and stops at lint. The patch adds it, so it runs
  on the copy; release 1.2's own copy is left as it is.
- The sign-off's mutant draw passes with its default seed. Draws with
  ``--seed 2`` and ``--seed 3`` of the copy missed the 26-of-30 bar (22 and
  21), and seed 3 misses it on release 1.2 as well; every survivor of both
  draws is in code that the change does not touch (for example TAP_DEFAULT
  word 7 bit 15, which no run writes as 1).
