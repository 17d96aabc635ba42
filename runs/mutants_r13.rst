Mutant draws of release 1.3's function
=======================================

The sign-off's mutant check draws 30 mutants over all modules and 20 more
in control logic, and the bench must catch 26 and 14 of them. The draws
of ``--seed 2`` and ``--seed 3`` caught only 22 and 21 of the 30, so each
survivor was read in ``mutants/mutants.csv`` and either given a case that
catches it or a row in ``signoff/pending`` that says why no case at the
ports can.

The draws
---------

Each draw ran on the root with release 1.3's function, at 4 cores, into a
folder of its own::

    signoff run signoff/fsync.toml --only lock,design,bench,mutants --seed 2 -j 4 --out build/mutants_seed2_before
    signoff run signoff/fsync.toml --only lock,design,bench,mutants --seed 3 -j 4 --out build/mutants_seed3_before

The "before" draws ran on 4e6bd1a, and the "after" draws on fa46f1f with
the rows of 07c0c6c. A draw repeats exactly by seed, and the after draws
listed the same mutants as the before draws. Each took 9 to 10 minutes.
The default draw ran once, after the change.

=============  ==================  ====================  ==================  ====================
Draw           All, before         Control, before       All, after          Control, after
=============  ==================  ====================  ==================  ====================
``--seed 2``   22 of 30 (fail)     16 of 20              26 of 30            16 of 20
``--seed 3``   21 of 30 (fail)     18 of 20              24 of 30 (fail)     18 of 20
default        not run             not run               30 of 30            18 of 20
=============  ==================  ====================  ==================  ====================

The ``--seed 3`` draw still misses the bar of 26::

    FAIL  mutants      1 of 2 items passed, 530 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Three of its six survivors are in the syndrome checker, whose RTL and unit
testbench are being rewritten, so they get neither a case nor a row yet.
The other three are rows below. The default draw still leaves control
mutants 107 and 110, which the specification explains ("Verification").

Survivors and what catches them now
-----------------------------------

Mutants marked c are in the control draw.

=====  ======  ==========================  ==============================================  ====================================
Seed   Number  Place                       Change                                          Now
=====  ======  ==========================  ==============================================  ====================================
2      0       hunt_scorer.sv:38           scorer 9, part 0 sum, bit 0 stuck at 1          caught, hunt (score-32 finds)
2      2       syndrome_csa.sv:55          adder input ``a[0]`` of group 5 stuck at 1      syndrome checker, left open
2      6       hold_buffer.sv:182          bank 0's READING compare reads FILL             row ``mutant_hold_cancel_reading``
2      8       cfg_regs.sv:378             TAP_DEFAULT word 7 bit 15 stuck at 0            caught, regs (ones and zeros)
2      11      rx_capture.sv:62            sum of lanes 10 and 11, bit 3 stuck at 0        caught, lockloss (level words)
2      14      clock_mux.sv:19             sclk stuck at 0 into the wclk root mux          row ``mutant_test_mode_only``
2      20      memory_clock_gate.sv:11     SE stuck at 1 (hold buffer, bank 1 slice 2)     row ``mutant_memory_clock_gate``
2      26      sync_hunter.sv:70           window symbol 20, magnitude bit 0 stuck at 0    caught, hunt (score-33 copies)
2      97 c    syndrome_check.sv:75        reset of ``chunk_ptr`` lost                     syndrome checker, left open
2      104 c   hold_buffer.sv:181          verdict condition stuck at 0 at release end     row ``mutant_hold_verdict_read_done``
2      105 c   sync_hunter.sv:369          last-word tag at PSBd word 3                    row ``mutant_cw_last_in_psbd``
2      109 c   hold_buffer.sv:233          read register loaded after writes               row ``mutant_hold_read_after_write``
3      0       syndrome_check.sv:239       ``mag_take`` stuck at 1                         syndrome checker, left open
3      5       hunt_scorer.sv:38           scorer 15, part 2 sum, bit 5 stuck at 0         caught, hunt (score-33 copies)
3      7       syndrome_count.sv:95        a ``part_carry`` index bit inverted             syndrome checker, left open
3      14      clock_gate.sv:10            RESTORE_CFG register clock inverted             row ``mutant_restore_cfg_clock``
3      17      rx_capture.sv:74            part 7 sum, bit 0 inverted in the level         caught, lockloss (level words)
3      18      reset_sync.sv:26            test-mode select of ``u_frst_sync_w`` stuck     row ``mutant_test_mode_only``
3      20      memory_clock_gate.sv:11     clock inverted (hold buffer, bank 0 slice 1)    row ``mutant_memory_clock_gate``
3      26      syndrome_check.sv:234       ``mag_part`` bit 2 inverted in the weak count   syndrome checker, left open
3      28      hold_buffer.sv:182          bank 0's cancel condition inverted              caught, losshold (waiting release)
3      105 c   hold_buffer.sv:181          verdict condition inverted at release end       row ``mutant_hold_verdict_read_done``
3      107 c   syndrome_check.sv:265       ``finish`` inverted for the held limit          syndrome checker, left open
=====  ======  ==========================  ==============================================  ====================================

The cases were changed in ``model/gen_cases.py`` and written again with
``python3 model/gen_cases.py``. The model did not change.

- hunt: 261 copies of score 33 in the codewords of the frames that pass
  while each group is searched, with four weight-8 mismatches in one part
  of the pattern for every scorer and part, whose magnitude-7 symbols
  cover window symbols 0 to 110. A scorer that undercounts finds one and
  misses the lock. At the end, a copy of score 32 for each scorer in turn,
  STATUS read while the hunter is in presync on it, then a REHUNT.
- lockloss: six PSBd words at exactly WEAK_LEVEL (48) in the presync
  windows of two locks, with every lane pair at 8 once and every part at
  an odd sum once.
- regs: every TAP_DEFAULT word written with ones and read back, then with
  zeros and read back.
- losshold: a REHUNT at LOSS_HOLD 0 with a release in progress and one
  waiting in hold-buffer bank 0, both cancelled. Codeword n is in bank n
  mod 3, and the lockloss run already had a waiting release in bank 1.

Each caught mutant was first rerun alone on the draw's bench with the new
cases, for example ``--seed 2`` mutant 0 on the hunt run::

    ERROR 12636.597 ns: response 00020440 00000020 to request 00000020 00000000, expected 0002044a 00000020

``python3 tests/model/test_model.py`` passes (13 tests), and ``--only
lock,design,bench`` and ``--only lock,design,bench,coverage`` pass (lines
99.9%, branches 99.0%).

The rows cover changes that leave every port as it is in every cycle,
changes seen only with ``test_mode`` at 1, which every bench run holds at
0, and the RESTORE_CFG clock, which needs an event in the cycle that a
write executes, while the bench's requests land anywhere from word w + 3
to w + 20. For four of them a unit testbench fails on the same change
(``make unit-mutant-cases``, below).

Bench time
----------

The cases grew from 77,389 to 79,693 words (hunt 12,636 to 13,424, regs
4,286 to 4,542, losshold 9,231 to 10,491). The sign-off's sum of the
eleven runs was 7.35 s and 7.56 s in the before draws, and 6.1 s to 9.9 s
in the after runs, as the machine's load moved. One bench binary run on
both case sets, taking the least of three runs each, gives 5.9 s before
and 5.9 s after (hunt +0.05 s, losshold +0.09 s). The limit is 40 s.

Unit testbenches
----------------

``make unit-tests`` runs the four unit scripts side by side, within
UNIT_THREADS (THREADS, so 8 in CI), each with two build jobs but the
syndrome checker's, which takes four. CI runs the short forms, each unit
at the design's own parameters with its synthesis check. The hunter's
benches at 32 and 48 scored offsets take most of its time, so they run in
``make unit-tests-full``, in ``make signoff``, with ``make
unit-mutant-cases``. Times on this machine, from empty build folders,
with a load of 3 to 13 from other jobs:

==========================  ================================  ==================  ==================
Unit                        Alone, 4 jobs, all parts          Short, in the set   Full, in the set
==========================  ================================  ==================  ==================
hunter                      11 min 07 s (16: 1 min 59 s)      1 min 47 s          12 min 07 s
syndrome checker            2 min 03 s                        1 min 31 s          2 min 04 s
configuration path          48 s (synthesis 11 s)             51 s                1 min 02 s
snapshot store, memories    2 min 04 s (synthesis 36 s)       1 min 51 s          2 min 19 s
set at 4 threads                                              4 min 13 s          14 min 11 s
==========================  ================================  ==================  ==================

The hunter alone took 93 s, 175 s and 252 s to build and run its bench at
16, 32 and 48 offsets, and 26 s, 50 s and 74 s to synthesize. The
synthesis checks of the short forms take about a minute together, so
they stay in CI. The four unit mutant cases took 3 min 38 s at 4 threads:

==================================  ================================================================
Case                                Message seen
==================================  ================================================================
hunter_cw_last_in_psbd              ``MISMATCH cycle 915 al_cw_last: got ...01 expected ...00``
cfg_restore_cfg_clock_inverted      ``LOSS_HOLD set, loss in the write's cycle: 0 restores, expected 1``
mem_memory_gate_clock_inverted      ``clock edge count 0 at the end of cycle 35, with enable 1 and test mode 0``
mem_memory_gate_test_enable_high    ``clock edge count 1 at the end of cycle 8, with enable 0 and test mode 0``
==================================  ================================================================

The target also failed, as it must, on a case that changes nothing, one
that the unit passes (a changed comment), one with another message, and
one for the syndrome checker while its script read no RTL_DIR. Commit
efc6b50 then gave the syndrome checker's script RTL_DIR and a fifth case,
run on its own in 1 min 1 s:

==================================  ================================================================
Case                                Message seen
==================================  ================================================================
syndrome_limit_exclusive            ``verdict 26 is errored, expected clean (shortened R=344, jump
                                    phase 0, F=2)``
==================================  ================================================================

So each of the four unit testbenches is seen to fail on a mutant of its
unit. Run r13's ``make unit-mutant-cases`` ran the first four, before
efc6b50.

Not run or left open
--------------------

- ``make ci`` was not run as a whole, and the unit set was not run at 8
  threads. CI took 17 min 11 s before about 6 minutes of its items were
  removed. At 8 threads the hunter, the syndrome checker and the
  configuration path start together and the memories follow, so the set
  should take about 3 minutes there, against 4 min 13 s at 4 threads.
- gatesim, which runs every bench run on the netlists, was not run with
  the new cases.
- The syndrome checker's six survivors are left for its new RTL. Its
  unit script needs RTL_DIR (the RTL folder, default ``rtl``), a build
  folder under BUILD as today, and a job count in UNIT_JOBS before a case
  of its own can run.
- The hold-buffer rows rest on reading the RTL; the sign-off's proofs of
  those mutants did not settle in their time.

Release 2.0's draws
-------------------

Release 2.0 rewrote the syndrome checker: one shared rotator behind a
two-block queue, row blocks counted as they become final, and the chunk
position kept one-hot in ``ptr_hot``. Its unit testbench covers every jump
phase of a shortened codeword, but the mutant check runs only the top-level
testbench. Both draws were run on release 2.0's RTL at 4 cores, and the
``--seed 3`` draw missed the bar::

    FAIL  mutants      1 of 2 items passed, 585 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

Five of its nine survivors, and two of the nine of ``--seed 2``, were in
the checker. The cases held shortened codewords of 56, 60 and 356 words
only, so the jump to the parity part came at chunk phases 0, 12 and 4 of
16 (the phase is 3 (R − 56) mod 16). No F came near a limit above 80, and no word inside
a codeword had a reliability sum near WEAK_LEVEL. Two cases were changed
in ``model/gen_cases.py`` and written again with ``python3
model/gen_cases.py``. The frames they held before keep their content, and
the model did not change.

- frames: thirteen frames of 421 to 435 words after frame 14, each with a
  shortened codeword of R = 57 to 71 (but 60 and 68) at F = 64 beside a
  clean full codeword, so that the run takes all 16 jump phases, then a
  424-word frame that ends in an errored codeword before the loss of lock.
- workload: frame 17 judged at CHECK_LIMIT 1200 with codewords at F = 1200
  and 1201, and frame 18 with eight weak words in each codeword and six
  words at reliability sum 48 whose eight-symbol part sums (5, 5, 5, 5, 14,
  14) all have bit 2 set, or at 47 with part sums (9, 9, 9, 9, 8, 3) that
  all have it clear. A part sum that is 4 off in any part moves such a
  word across the level.

The "before" draws ran with the RTL, testbench and cases of a36b480, and
the "after" draws on c8a5629. Each after draw listed the same mutants as
its before draw, and its mutant check took 6 to 7 minutes.

=============  ==================  ====================  ==================  ====================
Draw           All, before         Control, before       All, after          Control, after
=============  ==================  ====================  ==================  ====================
``--seed 2``   26 of 30            15 of 20              27 of 30            15 of 20
``--seed 3``   23 of 30 (fail)     18 of 20              26 of 30            18 of 20
default        29 of 30            19 of 20              30 of 30            19 of 20
=============  ==================  ====================  ==================  ====================

The new frames also catch the default draw's mutant 27, the queued block
kept for a single cycle (``'!drop'`` stuck at 0 in ``queued_full``), at
R = 62. Its only survivor left is control mutant 109, the stuck bank compare
in the hold buffer's end-of-codeword logic that the specification explains
("Verification"). The first errors of the caught mutants were::

    --seed 3, 25:  ERROR 10553.559 ns: frames word 10883: verdict 34 (last word 10875) clean 0, expected 1
    --seed 3, 29:  ERROR 12202.854 ns: frames word 12593: verdict 42 (last word 12585) clean 0, expected 1
    --seed 3, 24:  ERROR 13012.069 ns: workload word 13432: verdict 32 (last word 13424) clean 0, expected 1
    --seed 2, 16:  ERROR 12660.991 ns: workload word 13068: verdict 31 (last word 13060) clean 1, expected 0
    default, 27:   ERROR 10964.436 ns: frames word 11309: verdict 36 (last word 11301) clean 0, expected 1

Survivors of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

=====  ======  ==========================  ==============================================  =========================================
Seed   Number  Place                       Change                                          Now
=====  ======  ==========================  ==============================================  =========================================
2      5       hold_buffer.sv:182          the cancel's READING compare reads FILL         row ``mutant_hold_cancel_reading``
2      14      clock_mux.sv:19             sclk stuck at 0 into the wclk root mux          row ``mutant_test_mode_only``
2      16      syndrome_count.sv:59        bit 3 of group 3's partial sum stuck at 0       caught, workload (F = 1201 at 1200)
2      20      memory_clock_gate.sv:11     SE stuck at 1 (hold buffer, bank 1 slice 2)     row ``mutant_memory_clock_gate``
2      97 c    syndrome_check.sv:85        reset lost from the hold of ``chunk_ptr``       row ``mutant_chunk_pointer_reset``
2      104 c   hold_buffer.sv:181          verdict condition stuck at 0 at release end     row ``mutant_hold_verdict_read_done``
2      105 c   sync_hunter.sv:369          last-word tag at PSBd word 3                    row ``mutant_cw_last_in_psbd``
2      108 c   hold_buffer.sv:233          read register loaded after writes               row ``mutant_hold_read_after_write``
2      109 c   snapshot_store.sv:210       reset lost from ``rd_stage[1]``                 row ``mutant_snapshot_read_stage_reset``
3      0       syndrome_check.sv:465       ``mag_take`` stuck at 1                         row ``mutant_weak_count_between_codewords``
3      13      clock_gate.sv:10            RESTORE_CFG register clock inverted             row ``mutant_restore_cfg_clock``
3      17      reset_sync.sv:26            test-mode select of ``u_frst_sync_w`` stuck     row ``mutant_test_mode_only``
3      20      memory_clock_gate.sv:11     clock inverted (hold buffer, bank 0 slice 1)    row ``mutant_memory_clock_gate``
3      24      syndrome_check.sv:460       bit 2 of a part sum inverted, weak level        caught, workload (words at the level)
3      25      syndrome_check.sv:114       ``at_block_start`` stuck at 0 in the close      caught, frames (phases 13 to 15)
3      29      syndrome_check.sv:131       ``ptr_hot[11]`` stuck at 0 in ``ptr_below``     caught, frames (phase 11, R = 65)
3      104 c   hold_buffer.sv:181          verdict condition inverted at release end       row ``mutant_hold_verdict_read_done``
3      107 c   syndrome_check.sv:491       ``finish`` inverted as the load of the limit    row ``mutant_check_limit_after_last_word``
=====  ======  ==========================  ==============================================  =========================================

Seven rows are release 1.3's, which now also name release 2.0's numbers,
since the hold buffer, hunter, registers, clock gates and reset
synchronizers did not change. ``make unit-mutant-cases`` still fails on all
four of its changes with release 2.0's RTL (4 min 10 s at 4 threads).

Four rows are new. Mutant 97 moves ``chunk_ptr`` in the first cycle of a
wclk reset, and mutant 0 lets the weak count add the words between
codewords. The next codeword's first word loads both again, and the
checker takes no word before it, so neither reaches a port. Mutant 109 of
``--seed 2`` lets the snapshot store's first read stage take a read in the
first cycle of a reset, which the next stage, held in reset, never passes
on. Mutant 107 of ``--seed 3`` takes CHECK_LIMIT three cycles after a
codeword's last word instead of at it. It shows at ``vrd_clean`` only with a
CHECK_CFG write that lands in those cycles, and every case must give the
same streams for any landing from w + 3 to w + 20, so no case can place one
there. The 107 and 110 that the specification explains are other mutants,
of the default draw of releases 1.0 and 1.1.

The model takes CHECK_LIMIT and WEAK_LIMIT at its verdict, six cycles
after the last aligned word, while the specification and the RTL take them
at the last word. No case writes a limit in that span, so the cases do not
show the difference.

Bench time of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The cases grew from 79,693 to 87,121 words (frames 9,244 to 15,232,
workload 12,400 to 13,840). The sign-off's sum of the eleven runs was
2.92 s and 3.07 s in the before draws, and 3.30 s to 3.42 s after. One
bench binary, run on both case sets in turn and taking the least of five
runs each, gives 2.43 s before and 2.83 s after (frames +0.15 s, workload
+0.12 s). The other runs moved by up to 0.08 s with the machine's load.
The limit is 40 s.

``python3 tests/model/test_model.py`` passes (13 tests), and ``--only
lock,design,bench,coverage`` passes (lines 99.9%, branches 99.0%).

Not run or left open on release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- gatesim was not run with the new cases, and neither was a whole
  sign-off.
- The four new rows rest on reading the RTL. The sign-off's proofs of
  those mutants did not settle in their time.
- The frames sweep puts each shortened codeword at F = 64, the default
  limit. A change that lowers F there would not show, but every caught
  change of the block placement raised it.
- The syndrome checker's unit mutant case (efc6b50) changes the verdict's
  compare at the limit; no unit case mirrors the four checker rows.

The cases added after the release lengthen the workload run, whose
activity gives the sign-off's power. ``signoff run --only power`` on run
r13's layout with these cases gave 44.8 mW against the 44.54 mW recorded
for release 2.0 (0.6%, inside the record check's 2%).
