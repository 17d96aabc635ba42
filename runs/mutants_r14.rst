Mutant draws of release 3.0's RTL
=================================

Release 3.0 changed three units for timing: the input capture sums three
lanes at the pins and folds the weak compare into the sum through
``weak_offset`` (512 − WEAK_LEVEL, held in the configuration registers),
the hunter gives each slice of eight span symbols its own copy of the
group register, and the syndrome checker drives the upper half of each
counted slice from a second copy of the count select. The sign-off's
``--seed 2`` and ``--seed 3`` draws and its default draw were run again on
this RTL, since a draw repeats by seed only while the mutated files stay
the same.

The ``--seed 2`` draw passed as it was, with 27 of 30 and 15 of 20, and
its eight survivors are release 2.0's survivors with the same numbers. The
``--seed 3`` draw caught 25 of 30 and missed the bar of 26. Five of its
six survivors are release 2.0's as well. The new one is mutant 5 in the
input capture, and a case in the hunt run now catches it. The default
draw missed one mutant of the input capture before that case, and the
same case catches it as well.

The draws
---------

Each draw ran at 4 cores into a folder of its own, one after the other::

    signoff run signoff/fsync.toml --only lock,design,bench,mutants --seed 2 -j 4 --out build/mutants3_seed2
    signoff run signoff/fsync.toml --only lock,design,bench,mutants --seed 3 -j 4 --out build/mutants3_seed3
    signoff run signoff/fsync.toml --only lock,design,bench,mutants --seed 3 -j 4 --out build/mutants3_seed3_after
    signoff run signoff/fsync.toml --only lock,design,bench,mutants --seed 2 -j 4 --out build/mutants3_seed2_after

The "before" draws ran on 02ec5f3, the release 3.0 RTL as it is to be
frozen. The ``--seed 3`` "after" draw ran on 6e024f2 (the new case), and
the ``--seed 2`` "after" draw on 228302c (the case and the updated rows).
Neither commit touches rtl/ or tb/. Each after draw listed the same
mutants, with the same changes, as its before draw.

=============  ==================  ====================  ==================  ====================
Draw           All, before         Control, before       All, after          Control, after
=============  ==================  ====================  ==================  ====================
``--seed 2``   27 of 30            15 of 20              27 of 30            15 of 20
``--seed 3``   25 of 30 (fail)     19 of 20              26 of 30            19 of 20
default        29 of 30            19 of 20              30 of 30            19 of 20
=============  ==================  ====================  ==================  ====================

The ``--seed 3`` draw before the case::

    FAIL  mutants      1 of 2 items passed, 345 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
            note: survivor 5 (all): rtl/rx_capture.sv:81: bit 2 of 'margin += 10'(part_q[p])' stuck at 1 in 'margin += 10'(part_q[p])', in the logic of u_rx.margin (Yosys's $add, pin A, bit 2 of 10)

and after it::

    PASS  mutants      2 of 2 items passed, 367 s

The times of the whole command, from ``/usr/bin/time``:

==============================  ==========  ====================
Run                             Wall clock  Mutant check alone
==============================  ==========  ====================
``--seed 2``, before            7 min 27 s  444 s
``--seed 3``, before            5 min 47 s  345 s
``--seed 3``, after             6 min 10 s  367 s
``--seed 2``, after             6 min 48 s  405 s
default, before                 7 min 5 s   422 s
default, after                  5 min 50 s  347 s
==============================  ==========  ====================

The input capture's survivor
----------------------------

The running sum of the weak compare starts at ``weak_offset`` and adds the
sixteen three-lane partial sums in turn. Mutant 5 forces bit 2 of the sum
ahead of partial sum 10 (``weak_offset`` plus partial sums 0 to 9, read
from the flattened netlist of the draw) to 1. Where that bit is clear, the
margin grows by 4, so a word with a reliability sum of 44 to 47 is no
longer weak at WEAK_LEVEL 48.

The hunt run already had an exact pattern copy beside a word of sum 47,
which the hunter must ignore. That word was laid out for release 2.0's
six-lane parts, and its running sum ahead of partial sum 10 is 464 + 28 =
492, whose bit 2 is set, so the mutant left it weak. No other case puts a
word just below the level where the weak flag reaches a port.

A second exact copy was placed in the same gap, two windows later (offset
5, group 0), beside a word of sum 47 whose three-lane sums are 0 in parts
0 to 12 and 16, 11 and 20 in parts 13 to 15. Its running sum ahead of each
of parts 0 to 13 is 464, so bits 0 to 2 are clear there. The case checks that
for every partial sum, bits 0 to 2 of the running sum are clear in at
least one of the two words, so a stuck-at-1 bit among them at any of the
sixteen adders makes one word strong. Bits 6 to 8 are set in every running
sum from 464 to 511, and eleven of the higher bits 3 to 5 (bit 4 ahead of
parts 0 to 5, 12 and 13, for example) are set in both words, so those
stuck-at-1 bits have no case at WEAK_LEVEL 48. The new word and copy are
placed after the rest of the line is drawn, so only two input words of the
hunt run change (lines 1,412 and 1,413 of its line file), and its expected
streams stay as they were.

The mutant, run alone on the ``--seed 3`` draw's bench with the new case::

    ERROR 2654.304 ns: hunt word 2693: aligned word 848 (input 2688, offset 47) not seen in its cycle

The aligned words of the offset-47 lock that follows the new copy are not
seen, and the run stops at ``BENCH FAIL hunt: 10 errors, stopped``. With no
mutant (``+signoff_mutant=150``) the same bench ends in ``BENCH PASS``. The case's check
was seen to fail, as it must, with the new word's sums set to the first
word's::

    FAIL: hunt: check failed: the second exact copy beside a word of reliability sum 47 is ignored, and bits 0 to 2 of every running sum of the weak compare are clear in one of the two words

The cases were written again and checked with::

    python3 model/gen_cases.py
    python3 tests/model/test_model.py
    signoff run signoff/fsync.toml --only lock,design,bench --out build/bench_check -j 4

The generator took 5 min 6 s, and only tests/cases/hunt/line.hex changed.
The model tests pass (15 passed, 0 failed, 32 s), and so do the 16 bench
items (1 min 17 s). The model did not change.

The default draw
----------------

The default draw ran on a5e92ba, which holds release 3.0's RTL and cases
without the second copy at sum 47, and again on 76fc412, which adds that
copy and the record above. The two commits hold the same rtl/ and tb/::

    signoff run signoff/fsync.toml --only lock,design,bench,mutants -j 4 --out build/mutants3_default_before
    signoff run signoff/fsync.toml --only lock,design,bench,mutants -j 4 --out build/mutants3_default

Both draws listed the same mutants with the same changes. Only the run
that caught some of them first differs (``regs`` in place of
``reset_traffic``, for example). Before the case, the draw passed with a
new survivor in the input capture::

    PASS  mutants      2 of 2 items passed, 422 s
            note: survivor 15 (all): rtl/rx_capture.sv:63: bit 1 of 'sum += PART_WIDTH'(lanes[4*i +: 3])' stuck at 1, in the logic of u_rx.part_q (Yosys's $add, pin Y, bit 1 of 5)
            note: survivor 109 (control): rtl/hold_buffer.sv:195: 'write_bank == 2'(b)' stuck at 1, in the logic of u_hold.bank_end

and with the case, mutant 15 is caught by the hunt run::

    PASS  mutants      2 of 2 items passed, 347 s
    all: 100 % (at least 85), 30 of 30 caught (4 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

Control mutant 109 is the survivor of release 2.0's default draw, which
the specification's "Verification" section explains.

In the draw's netlist the first addition of each three-lane sum, which
starts from zero, is folded away, so every part has two adders, a 4-bit
sum of lanes 0 and 1 and the 5-bit part sum. The draw's flattened netlist places mutant 15 on the
second adder of part 8 (lanes 24 to 26)::

    assign _04798_ = rx_soft[98:96] + rx_soft[102:100];
    assign _04866_ = _04798_ + rx_soft[106:104];
    assign _06969_ = _04866_[1] | _07119_[15];
    \u_rx.part_q [4'h8] <= { _04866_[4:2], _06969_, _04866_[0] };

Where bit 1 of that sum is clear, the mutant adds 2 to it, so a word of
reliability sum 46 or 47 is no longer weak at WEAK_LEVEL 48. The hunt
run's first word of sum 47 has a part-8 sum of 3, whose bit 1 is set, so
the mutant left it weak. The second word has a part-8 sum of 0. The
mutant lifts that word to 49, the margin to 513, and the hunter takes
the exact copy beside it. The draw's own run of the mutant stops as the
``--seed 3`` mutant 5 does::

    ERROR 2654.304 ns: hunt word 2693: aligned word 848 (input 2688, offset 47) not seen in its cycle
    BENCH FAIL hunt: 10 errors, stopped

Read from the hunt run's line file (lines 1,411 and 1,413), the two words
between them leave bit 1 of the part sum clear in every part. The first
word clears it in parts 1, 3, 4, 6, 9, 11, 12 and 14, and the second in
all the others. A stuck-at-1 bit 1 at any of the sixteen part adders
therefore makes one of the two words strong. No case was added for this
survivor, so the generator and the line files did not change.

The two-lane sums of parts 13 and 15
------------------------------------

The sum of lanes 0 and 1 of a part is the value of ``sum`` in
``lane_sum`` after its second pass (rtl/rx_capture.sv:63, ``i`` = 1),
ahead of lane 2. In the flattened netlist it is the first of the part's
two adders, which for part 13 adds ``rx_soft[158:156]`` and
``rx_soft[162:160]``, and for part 15 ``rx_soft[182:180]`` and
``rx_soft[186:184]``. These names follow part 8's adder quoted above and
were not read from a draw's netlist. Where bit 1 of that sum is clear, a
stuck-at-1 there adds 2 to the part sum, so a word of reliability sum 47
reaches 49, its margin reaches 513 and it is no longer weak.

Both words at sum 47 had the bit set in parts 13 and 15. The second word
now splits those parts as 6, 6, 4 (lanes 0 and 1 sum to 12) and 7, 6, 7
(13), in place of 6, 5, 5 (11) and 7, 7, 6 (14). Its part sums stay 16
and 20, so the running sums of the weak compare, and the checks on them,
are unchanged. A new check asserts that bits 0 to 3 of the sum of lanes
0 and 1 are clear in one of the two words for every part. The first word
has bits 0 and 2 clear in parts 13 and 15, and bit 3 clear in every
part, so a stuck-at-1 bit of the sum at any of those sixteen 4-bit
adders makes one of the two words strong. Only line 1,413 of the hunt
run's line file changed, and the expected streams stayed as they were.

The check was seen to fail with part 13 of the second word set back to
6, 5, 5::

    FAIL: hunt: check failed: bits 0 to 3 of the sum of lanes 0 and 1 of every three-lane part are clear in one of the two words of reliability sum 47

The cases were written again and checked on 70f99cc with::

    python3 model/gen_cases.py
    python3 tests/model/test_model.py
    signoff run signoff/fsync.toml --only lock,design,bench --out build/bench_check -j 4

The generator took 4 min 41 s with every check ``ok``. The model tests
pass (15 passed, 0 failed, 28 s), and so do the lock, design and bench
items (3, 14 and 16 of them, 75 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        16 of 16 items passed, 71 s

To see the case catch the two mutants, copies of the worktree were made
in the build folder and their ``lane_sum`` given one more input, which
sets bit 1 of ``sum`` after the pass with ``i`` = 1, for part 13 in one
copy and part 15 in the other. Each copy ran::

    signoff run signoff/fsync.toml --only design,bench --out <copy>/bench_mut13 -j 4

(``bench_mut15`` for part 15) with the hunt run's line file of 70f99cc
("after") and of its parent ("before"). The edited RTL was never committed.

===========================  ==================  ==================
Mutant                       Before              After
===========================  ==================  ==================
part 13, bit 1 stuck at 1    bench pass, 71 s    hunt fails, 80 s
part 15, bit 1 stuck at 1    bench pass, 74 s    hunt fails, 94 s
===========================  ==================  ==================

The times are those of the whole command. Both mutants stop the hunt
run in the same way as the two caught mutants above, once the hunter
has taken the second exact copy::

    ERROR 2654.304 ns: hunt word 2693: aligned word 848 (input 2688, offset 47) not seen in its cycle
    BENCH FAIL hunt: 10 errors, stopped
    FAIL  bench        15 of 16 items passed, 77 s
            fail run/test=hunt: BENCH FAIL hunt: 10 errors, stopped, after: [hunt] hunt: 3816 aligned words, 18 verdicts, 10 tap sets, 35 requests, 8 locked ranges, 0 cuts expected; see bench_mut13/bench/run.test=hunt.log

The design items passed on both edited copies (14 of 14).

Survivors and what covers them now
----------------------------------

Mutants marked c are in the control draw. The rows are in signoff/pending.

=======  ======  ==========================  ==============================================  =========================================
Seed     Number  Place                       Change                                          Now
=======  ======  ==========================  ==============================================  =========================================
2        5       hold_buffer.sv:182          the cancel's READING compare reads FILL         row ``mutant_hold_cancel_reading``
2        14      clock_mux.sv:19             sclk stuck at 0 into the wclk root mux          row ``mutant_test_mode_only``
2        20      memory_clock_gate.sv:11     SE stuck at 1 (hold buffer, bank 1 slice 2)     row ``mutant_memory_clock_gate``
2        97 c    syndrome_check.sv:85        reset lost from the hold of ``chunk_ptr``       row ``mutant_chunk_pointer_reset``
2        104 c   hold_buffer.sv:181          verdict condition stuck at 0 at release end     row ``mutant_hold_verdict_read_done``
2        105 c   sync_hunter.sv:383          last-word tag at PSBd word 3                    row ``mutant_cw_last_in_psbd``
2        108 c   hold_buffer.sv:233          read register loaded after writes               row ``mutant_hold_read_after_write``
2        109 c   snapshot_store.sv:210       reset lost from ``rd_stage[1]``                 row ``mutant_snapshot_read_stage_reset``
3        0       syndrome_check.sv:465       ``mag_take`` stuck at 1                         row ``mutant_weak_count_between_codewords``
3        5       rx_capture.sv:81            running sum ahead of part 10, bit 2 stuck at 1  caught, hunt (second copy at sum 47)
3        14      clock_gate.sv:10            RESTORE_CFG register clock inverted             row ``mutant_restore_cfg_clock``
3        17      reset_sync.sv:26            test-mode select of ``u_frst_sync_w`` stuck     row ``mutant_test_mode_only``
3        20      memory_clock_gate.sv:11     clock inverted (hold buffer, bank 0 slice 1)    row ``mutant_memory_clock_gate``
3        104 c   hold_buffer.sv:181          verdict condition inverted at release end       row ``mutant_hold_verdict_read_done``
default  15      rx_capture.sv:63            part 8 sum, bit 1 stuck at 1                    caught, hunt (second copy at sum 47)
default  109 c   hold_buffer.sv:195          bank compare of ``bank_end`` stuck at 1         specification, "Verification"
=======  ======  ==========================  ==============================================  =========================================

Every row's reason was read again against release 3.0's RTL. Four of the
rows are in changed units, and none of the changes reaches them. The
last-word tag's compare moved from line 369 to 383 of the hunter, with the
group copies above it, and the tag does not read the group. The chunk
pointer and the weak count of the syndrome checker are apart from the
count select. The RESTORE_CFG register keeps its gated clock, while
``weak_offset`` is clocked by wclk with an enable. The rows now also name
release 3.0's numbers, which equal release 2.0's but for ``--seed 3``
mutant 14 (13 in release 2.0). The hunter's unit mutant case edits the
tag's compare by its text, not its line, so it still applies. ``make
unit-mutant-cases THREADS=4 UNIT_THREADS=4`` still sees each unit testbench
fail on release 3.0's RTL, all five cases in 4 min 44 s, the hunter's
with::

    MISMATCH cycle 915 al_cw_last: got ...01 expected ...00

The changed units' other mutants, those not in the table, were caught,
among them ``--seed 2`` mutant 11 (a lane bit inverted in a three-lane
sum, by the lockloss run). Neither draw placed a mutant on ``slice_group_q``,
``count_sel_upper`` or ``weak_offset``.

Not run or left open
--------------------

- Coverage, gatesim and a whole sign-off run with the new case were not
  run. The ``--seed 3`` draw was not run again after the default draw,
  since no case or RTL changed in between.
- The stuck-at-1 bits of the two-lane sums of parts 13 and 15 now have a
  case, seen to catch bit 1 by a hand edit of the RTL. With the new case
  (d11b0a3), the ``--seed 3`` draw caught 26 of 30 and 19 of 20 in 7 min
  17 s, as it did after the hunt run's second copy, and CI's default draw
  on b3f9048 caught 30 of 30 and 19 of 20. The ``--seed 2`` draw was not
  run again, and bits 0, 2 and 3 of those adders were not run as
  mutants. Stuck-at-0 bits of the two-lane sums
  have no case at sum 47, since they only lower the sum.
- The rows rest on reading the RTL, as in release 2.0. The sign-off's
  proofs of those mutants did not settle in their time.
- Stuck-at-1 bits 6 to 8 of the weak compare's running sums, and the
  eleven of bits 3 to 5 named above, have no case. Which stuck-at-0 bits
  the lockloss run's words at the level cover was not worked out for the
  three-lane sums.
- The specification's "Verification" section still gives release 2.0's
  counts and points to the record of release 2.0's draws.
