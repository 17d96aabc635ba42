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
one for the syndrome checker, whose script reads no RTL_DIR yet.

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
