Tropea-FSYNC specification
==========================

Tropea-FSYNC is the downstream frame synchronizer and equalizer-adaptation
block of a 50G-PON ONU. It takes 48 soft symbols per cycle from the receive
equalizer on the 1.0368 GHz line clock ``wclk``, finds the 64-bit downstream
sync pattern, and passes aligned soft words and codeword starts to the LDPC
decoder. It judges every LDPC(17280,14592) codeword by its syndrome, keeps
each codeword's soft data in a hold buffer until its verdict, and lets only
clean codewords adapt the equalizer's 16 decision-feedback taps by sign-sign
LMS. A snapshot store keeps the last 64 clean tap sets and restores one after
a run of errored codewords or, unless LOSS_HOLD is set, a loss of lock.
Configuration and status travel as two-word packets on a 32-bit valid/ready
stream in the fabric clock ``fclk``.

The ports, packets and registers are given in doc/interface.rst. This
document says what happens behind them. A Python reference model
(model/fsync_model.py) implements it word by word and produces the expected
outputs of the test cases.

Data flow
---------

Every unit runs on ``wclk`` except the fabric side of the configuration
port.

=====================  ===========================  =====================================================================
Unit                   Module                       Function
=====================  ===========================  =====================================================================
Input capture          ``rx_capture``               Registers ``rx_soft`` at the pins, zeroes invalid words, flags weak words, and keeps the three-word window and the delay line
Hunter                 ``sync_hunter``,             Scores one group of offsets per cycle against the sync pattern and runs the hunt, presync and sync states
                       ``hunt_scorer``
Shifter                ``word_aligner``             Selects 48 aligned symbols at the locked offset and marks frame and codeword starts
Syndrome checker       ``syndrome_check``,          Accumulates each codeword's parity checks and compares the failing count with a limit
                       ``ldpc_matrix_pkg``
Hold buffer            ``hold_buffer``              Keeps each codeword in one of three banks until its verdict and releases clean ones
Tap engine             ``tap_engine``               Steps the 16 taps by sign-sign LMS from released words
Snapshot store         ``snapshot_store``           Stores each clean tap set with its tag and restores an earlier one
Configuration          ``cfg_port`` (fclk),         Packet framing, two asynchronous FIFOs, request decoding, registers and counters
                       ``cfg_regs`` (wclk)
Wrappers               ``sram_256x128``,            The only modules that name kit cells or macros
                       ``sram_64x256``,
                       ``sram_64x28``,
                       ``clock_gate``,
                       ``clock_mux``,
                       ``sync_cell``,
                       ``reset_sync``
=====================  ===========================  =====================================================================

The sizing parameter ``SCORED_OFFSETS`` of ``fsync`` (16 to 48) sets how
many bit offsets the hunter scores per cycle. It is 16; the counts behind
the choice are in the section "Size".

Line format
-----------

A soft symbol is four bits, a sign (bit 3) and a magnitude (bits 2:0). The
hard decision is the sign bit, and the magnitude is its reliability. Lane i
of word w carries line bit 48 w + i.

A word whose ``rx_valid`` is 0 is an invalid word. The input register stores
it as 48 symbols of sign 0 and magnitude 0, so it reaches the decoder as
erasures, and every counter still advances by one word. The reliability sum
of a word is the sum of its 48 magnitudes (0 to 336). A word is weak if it is
invalid or its reliability sum is below WEAK_LEVEL.

Frame synchronization
---------------------

Pattern and score
~~~~~~~~~~~~~~~~~

The sync pattern P is the 64-bit constant ``0xC5E51840FD59BB49``, sent most
significant bit first, so pattern bit p(i) for i = 0..63 is bit 63 − i of
the constant. This value is a stand-in (see "Open items").

The candidate at window position m and offset o (0 to 47) is the 64 line
symbols that start at lane o of word m. Its score is

    score(m, o) = sum over i = 0..63 of [hard(i) ≠ p(i)] × (mag(i) + 1)

where hard(i) and mag(i) belong to symbol i of the candidate. A mismatch
costs at least 1, so a line of zero magnitude cannot score 0. The score fits
10 bits (at most 512). A candidate matches when its score is at most
SYNC_THRESHOLD and none of words m, m + 1 and m + 2 is weak. Those three
words all lie inside the 192-bit PSBd whenever the candidate is a true sync
pattern, so a silent or invalid line never matches.

Offset groups
~~~~~~~~~~~~~

The 48 offsets fall into G = ceil(48 / SCORED_OFFSETS) groups: group g holds
offsets g × SCORED_OFFSETS to min(48, (g + 1) × SCORED_OFFSETS) − 1. The hunter
scores one group per window position.

The current group selects the 63 + SCORED_OFFSETS window symbols that its
offsets read, once for all scorers, and each scorer sums its 64 costs in two
register stages: eight partial sums of eight symbols, then the total against
SYNC_THRESHOLD. The group register is one-hot, so each bit selects only its
own group's symbols. At 16 offsets one bit would still reach 395 multiplexer
inputs (79 symbols of five bits) ahead of the partial sums' adder trees, so
each slice of eight symbols reads a copy of its own. The copies load in the
same cycles and from the same values as the group register, so they always
equal it: 10 copies of 3 bits at 16 offsets.

States
~~~~~~

The hunter has three states: HUNT, PRESYNC and SYNC. L is the frame length.

- HUNT. On entering HUNT at window m, the search starts at window m + 3 with
  group 0. Each group is searched for L consecutive windows, then the next
  group (after the last group, group 0 again). L is the FRAME_LEN register.
  The dwell is compared with the current FRAME_LEN in every window, so a
  lower length can end the group at once. At each window, the matching
  offset with the lowest number in the current group is taken, and the
  hunter enters PRESYNC with frame start F = m and offset o. If none
  matches, nothing changes.
- PRESYNC. The frame length L is taken from FRAME_LEN at each frame start.
  At the next frame start F + L the hunter checks the single candidate
  (F + L, o). A match counts; when at least LOCK_COUNT matches have been
  counted, lock is declared and the hunter enters SYNC. A miss returns it
  to HUNT, entered at that window.
- SYNC. At every frame start the candidate at the locked offset is checked.
  A match clears the miss count. LOSS_COUNT or more consecutive misses are a
  loss of lock: the hunter enters HUNT at that frame start's window.

Both counts are judged at each check with the register's current value.

Writing CTRL.REHUNT enters HUNT at once from any state. From SYNC it is a
loss of lock.

The offset is fixed from the match in HUNT onwards, so it never changes
while ``dec_valid`` is 1. The decision for window m takes effect three cycles
after word m + 2 is captured, in time for aligned word 4 of that frame.

Aligned words
~~~~~~~~~~~~~

Aligned word j of the frame that starts at window F with offset o is the 48
line symbols that start at lane o of word F + j. Aligned words 0 to 3 are the
PSBd; codewords follow.

``dec_valid`` changes only on the first word of a codeword, where it takes
the value 1 in SYNC and 0 otherwise, and stays 1 on every aligned word, PSBd
included, while it holds. So it rises with aligned word 4 of the frame at
which lock is declared, and at a loss of lock at a frame start the PSBd of
that frame is still passed and aligned word 4 is the first word with
``dec_valid`` 0. A REHUNT is the exception: it drops ``dec_valid`` within 6
cycles of the register write, in mid-codeword. ``dec_start`` marks the first
word of each codeword, and ``dec_frame`` marks aligned word 0. ``vrd_locked``
is 1 in SYNC.

Superframe count
~~~~~~~~~~~~~~~~

The PSBd is the 64-bit sync pattern, the 64-bit superframe counter structure
(a 51-bit counter, most significant bit first, then a 13-bit HEC) and the
64-bit operation control structure. The superframe count that tags
codewords is the low 19 bits of the counter, which are PSBd bits 96 to 114:
bit 18 of the count is the sign of symbol 0 of aligned word 2, and bit 0 the
sign of symbol 18. It is taken from every frame processed in PRESYNC or SYNC,
including the frame at which lock is declared and frames whose pattern check
fails. The frame at which HUNT finds the pattern is not taken. The HEC is not
checked.

Frames and codewords
--------------------

A frame is L aligned words: 4 PSBd words, then N = floor((L − 4) / 360)
codewords of 360 words, then, if R = (L − 4) mod 360 is not 0, a shortened
codeword of R words. R must be 0 or at least 56, enough for the 2,688
transmitted parity bits, and L at least 364 (see interface.rst, FRAME_LEN).
At 125 us, L = 129,600, N = 359 and R = 356. The codeword index counts 0, 1,
... from the first codeword of each frame.

LDPC code
~~~~~~~~~

The mother code is quasi-cyclic with 256-bit circulants: a base matrix of
12 row blocks by 69 column blocks, column blocks 0 to 56 carrying the 14,592
information bits and 57 to 68 the 3,072 parity bits. The last 384 parity
bits (mother bits 17,280 to 17,663) are punctured, so a full codeword sends
mother bits 0 to 17,279 in order, bit t of the codeword being symbol t mod 48
of codeword word floor(t / 48).

A shortened codeword of R words carries S = 48 (360 − R) fewer information
bits. The shortened bits are the last S information bits, mother bits
14,592 − S to 14,591, taken as 0. Codeword bit t is mother bit t for
t < 14,592 − S and mother bit t + S otherwise.

The base matrix is in ``ldpc_matrix_pkg``, which the RTL, the model and the
testbench read. Each nonzero circulant (row block r, column block c, shift s)
adds to check q of row block r the mother bit 256 c + ((q + s) mod 256). The
code is selected in ITU-T G.9804.3 (09/2021), "50-Gigabit-capable passive
optical networks (50G-PON): Physical media dependent (PMD) layer
specification", clause 9.2.2, "Forward error correction (FEC) code
selection for 50G-PON". The standard's base matrix and shifts are not on
this machine, so the table is a stand-in of the same shape, made
by model/ldpc_matrix.py: information columns of weight 3 or 4 with
pseudo-random shifts, and a dual-diagonal parity part that can be encoded
in linear time. The parity part is a staircase of shift-0 circulants, so
column block 58 + r is the last that touches row block r, and the rows
become final one after another during the codeword's last 56 words. A second table with other
shifts, tests/cases/ldpc_alt, runs through a simulation of its own to show
that the hardware does not depend on particular shift values.

Syndrome check and verdict
~~~~~~~~~~~~~~~~~~~~~~~~~~

A check is evaluable if none of its circulants touches a punctured bit. In
the stand-in table these are row blocks 0 to 8 and checks 0 to 127 of row
block 9: 2,432 checks. The checker accumulates every check of the codeword,
with punctured bits taken as 0, and counts the failing evaluable checks F.

The checker collects each 256-bit column block of hard decisions from
the aligned words and queues it for one shared rotator, which takes one
evaluable circulant of a block a cycle, in rising row order, and adds the
rotated block into that row block's checks. A block fills in five or six
words and has at most four evaluable circulants, so the rotator keeps up;
only at a shortened codeword's jump word can two blocks close a cycle
apart, and the queue holds one block besides the one being rotated. Each
row block is counted in the two cycles after its last circulant, 128
checks a cycle, into a running total, so after the last word only row
block 9 remains, whose one evaluable circulant in column block 67 has
shift 0. The one-hot count select that picks the 128 checks is held in two
equal registers, one for each half of them, which load the same value in
the same cycles, so each select bit drives 64 checks. Only the 2,432
evaluable checks are stored, each row block behind a clock gate that opens
in the cycles that add to it. The schedule rests on the table's shape,
which the RTL reads from the matrix package and checks at elaboration, and
on every codeword that ends with its last word having its full length (360
words, or R words with R from 56 to 360 for a shortened one), which the
shifter and the registers guarantee; a simulation assertion stops on any
other.

A codeword is clean when all of these hold, and errored otherwise:

- F ≤ CHECK_LIMIT;
- at most WEAK_LIMIT of its words are weak (an aligned word is weak if its
  reliability sum is below WEAK_LEVEL);
- none of its symbols comes from an invalid input word.

The verdict is a one-cycle pulse on ``vrd_valid`` with ``vrd_clean``. It
leaves the pins at most 12 cycles after the cycle in which the codeword's
last input word is on ``rx_soft``: counting that cycle as 0, ``vrd_valid`` is
1 in cycle 8 for offsets 1 to 47 and in cycle 9 for offset 0, whose last
aligned word waits for the next input word.

A codeword cut short by a loss of lock (only a REHUNT can cut one) gets an
errored verdict within 12 cycles of the loss and frees its bank. A codeword
is cut when ``dec_valid`` falls before its last word; one whose last word
left with ``dec_valid`` 1 gets its normal verdict. WEAK_LEVEL
applies to each word as it reaches the checker, and CHECK_LIMIT and
WEAK_LIMIT as they stand at the codeword's last word. Verdicts of
codewords that ended before a loss of lock are still given after it.

Hold buffer and release
-----------------------

Each codeword is written, two aligned words to a 384-bit line, into one of
three banks: codeword n of the stream goes to bank n mod 3. A bank is three
256x128 macros side by side, each holding a 128-bit slice of every line. The
hold buffer latches the codeword's tag (superframe count and index) at its
first word.

An errored verdict frees the bank. A clean verdict releases it: its words
are read in order, one per cycle, into the tap engine. The first word of a
release reaches the tap engine at most 6 cycles after its verdict, or as soon
as the release before it ends.
A bank is either written or read in a cycle, because the macros are single
port. Three banks are needed because the release of codeword n, which ends
up to 372 cycles after its last word, overlaps the writing of codeword n + 2.
Because every frame holds at least one full codeword, codeword n + 3 starts
at least 420 cycles after codeword n ends, so a bank is always free when its
next codeword starts.

Tap engine
----------

The working taps are sixteen 16-bit two's-complement values b(1) to b(16),
held in ``tap_coef`` as tap t = k − 1 in bits 16 t + 15 : 16 t. They are
updated once per released word. For symbol n of the released codeword (n
counts from 0 across the whole codeword), the decision bit is d(n), the sign,
and the error bit is e(n) = d(n) XOR (mag(n) < TAP_REF). For each word, and
each k = 1 to 16,

    c(k) = sum over the word's symbols n with n − k ≥ 0 of (+1 if e(n) = d(n − k), else −1)

and the tap steps by b(k) := saturate(b(k) + TAP_STEP × sign(c(k))), with
sign(0) = 0 and saturation to −32,768 and 32,767. Decisions from before the
codeword's first symbol are not used. The updates of a word take effect
before the next word's. A word takes TAP_REF in the cycle in which it
reaches the tap engine, and TAP_STEP two cycles later, when its step is
applied.

When the last word of a release has been applied, the new set is published:
``tap_valid`` is 1 for one cycle with ``tap_restored`` 0, and the set is
written to the snapshot store with the codeword's tag.

Snapshot store and restores
---------------------------

The store holds up to 64 tap sets in the 64x256 macro and their tags (19-bit
superframe count, 9-bit codeword index) at the same address of the 64x28
macro. Sets are written at addresses 0, 1, ... 63, 0, ... A write pointer W
gives the next address and a 7-bit fill count N (0 to 64) the number of
stored sets. Both are cleared by the wclk reset.

A restore is triggered when an errored verdict leaves the count of
consecutive errored verdicts at or above RUN_LENGTH (RUN_LENGTH of 0 turns
this off; the count stops at 255), and by a loss of lock while LOSS_HOLD is
0. A clean verdict, a restore and every loss of lock clear the run count. A
restore:

1. cancels the release in progress and every waiting release whose verdict
   came before or in the trigger's cycle, with their remaining tap updates
   and snapshot writes, and frees their banks (a set published in the
   cycle after the trigger or earlier stays published and written, and
   the look-back counts it);
2. reads the set chosen by the look-back B = LOOK_BACK: if N = 0, the
   TAP_DEFAULT registers; if B < N, the set at address (W − 1 − B) mod 64;
   otherwise the oldest set, at (W − N) mod 64;
3. loads it as the working taps and publishes it with ``tap_valid`` and
   ``tap_restored`` both 1, within 8 cycles of the trigger.

A release whose verdict follows the trigger adapts the restored set.
The restore has priority at the snapshot macros, then writes, then
configuration reads, among requests of the same cycle. A configuration read
accepted in the cycle after a trigger, before the restore issues, reaches
the macro a cycle ahead of the restore's read; both only read. A restore does not change W or N. Two triggers give two
restores in trigger order, and triggers in the same cycle give one.

Losses of lock with LOSS_HOLD
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With LOSS_HOLD 1 a loss of lock, by missed patterns or by a REHUNT while
locked, triggers no restore. The release in progress and the waiting
releases complete, publish with ``tap_restored`` 0 and write their
snapshots, and the working taps are kept. The loss still clears the run
count, sets EVENTS.LOCK_LOST and counts in CNT_LOCK_LOSS. Only the cancel
and the restore take LOSS_HOLD into account, so RUN_LENGTH − 1 errored
verdicts, a loss and one more errored verdict give no restore at either
value. A write of LOSS_HOLD takes effect in the cycle after the decoder
executes it, so a loss in the write's own cycle sees the old value. Release
1.2 has no LOSS_HOLD, and every loss of lock restores there.

A run trigger in the cycle of a loss sees the count as it was before the
loss clears it. The verdict that completes the run in that cycle therefore
restores at either value of LOSS_HOLD: one restore, counted in CNT_RESTORE
and published with ``tap_restored`` 1, which cancels the releases like any
other. At LOSS_HOLD 0 the loss and the run trigger are two triggers in one
cycle and give one restore. A loss one cycle before that verdict ends the
run first, so the verdict does not complete it.

With LOSS_HOLD 1 a release can complete after the loss, but it cannot meet
the first release of the next lock. In the table, t is the cycle in which
the loss takes effect, t = m + 6 for the window m at which the hunter enters
HUNT (section "States"), and L is the frame length. The late release is that
of a codeword whose last word came before the loss. After missed patterns
it is the codeword that ends at window m − 1. Its first word reaches the tap
engine 6 cycles after its verdict, because the release before it has ended
by then, and its set is published 368 cycles after the verdict. The hunt
searches from window m + 3, so with LOCK_COUNT 1 the next lock is declared
at the frame start m + 3 + L at the earliest.

===========================================  ===============  ======================
Event                                        After a REHUNT   After missed patterns
===========================================  ===============  ======================
Verdict of the late release, at most         t + 5            t + 2
Late release published, at most              t + 373          t + 370
Next lock declared, at the earliest          t + L + 3        t + L + 3
Its first verdict                            t + 2L + 5       t + 2L + 5
Its first word at the tap engine             t + 2L + 11      t + 2L + 11
Its set published                            t + 2L + 373     t + 2L + 373
===========================================  ===============  ======================

L = 364 and LOCK_COUNT 1 give the closest approach. The next lock's first
release then starts at least 2L − 362 = 366 cycles after the late release is
published, and the two snapshot writes are at least 2L = 728 cycles apart
(731 after missed patterns). They share no cycle at the hold buffer, the
tap engine or the store, whose macros take one access per cycle. Because
the loss makes no restore, the store meanwhile sees only these writes and
configuration reads, and a read asked for in the cycle of a write is
accepted a cycle later and returns the entry as written.

If a release were ready before the late release ended, the hold buffer
would start it in the cycle after the late release's last word. The two
sets would be published one release length apart and written to
consecutive entries in release order. The memory unit testbench shows this
with a 56-word release behind a late one, published 56 cycles after it.

The testbench run ``losshold`` places the next lock as early as this allows,
with missed patterns at L = 364 and the next frames starting at window
m + 3. Its late release has its verdict in t + 2 and is published in
t + 370. The next lock is declared in t + 367, and its first release has its
verdict in t + 733, reaches the tap engine in t + 739 and is published in
t + 1101. Both sets are read back from the store with their tags.

Configuration
-------------

The fabric side (``cfg_port``, fclk) frames each two-word request and pushes
it as one entry into a four-entry asynchronous FIFO towards wclk. The wclk
side (``cfg_regs``) takes one request at a time, executes it, and pushes the
two-word response into a four-entry FIFO back to fclk. The fabric side sends
it as two words. Framing on both streams and the count of outstanding
requests (pushed but not yet answered) are kept on the fabric side and
reset by ``frst_n`` alone.

Clocks, resets and modes
------------------------

=========  =========  ========================================  =============================================
Clock      Period     Source                                    Domain
=========  =========  ========================================  =============================================
``wclk``   964.5 ps   Line clock forwarded by the equalizer     Datapath, registers, memories
``fclk``   1250 ps    SoC fabric, asynchronous to ``wclk``      Fabric side of the configuration FIFOs
``sclk``   10 ns      Tester                                    Scan shift of both domains, through ``clock_mux`` at each root
=========  =========  ========================================  =============================================

Each of ``wrst_n`` and ``frst_n`` is synchronized by a ``reset_sync`` in each
domain that it resets. The synchronizer samples the reset on the clock, so
the reset asserts and releases on a clock edge in every domain. Every other
flip-flop uses the synchronized reset synchronously, because the kit's scan
flip-flops have no asynchronous reset. In ``test_mode`` the synchronizers
are bypassed.

The configuration path (the FIFOs, the request decoder and the response
encoder, in both domains) is reset by either reset. In each domain this
reset has two phases. First transfers stop: pops, pushes, ``cfg_in_ready``
and ``cfg_out_valid`` are held off, from 2 to 3 cycles of that domain's clock
after the reset falls. Four cycles later the FIFO pointers and their
synchronizers are cleared. Because both domains stop before either clears,
no side can synchronize a pointer of the other side in mid-clear. The stop
phase ends four cycles after the clear phase, when both pointers are 0.

Each reset must be held low for at least 20 ns (20 wclk cycles, 16 fclk
cycles). That covers two synchronizer stages in the slower domain, the
four-cycle gap between stop and clear, and the other domain's clear, with
margin. What each reset alone does is given in doc/interface.rst.

The sign-off modes are ``func`` (``wclk`` and ``fclk``) and ``shift``
(``sclk`` alone, ``test_mode`` and ``scan_en`` at 1). Scan capture at speed
is not a sign-off mode.

Latency and throughput
----------------------

Counting the cycle in which an input word is on ``rx_soft`` as cycle 0,
each register below holds the word (or what is computed from it) in the
cycle given:

=================================================  =======
Register                                           Cycle
=================================================  =======
Input register (window word 2)                     1
Window word 1, read by the shifter as current      2
Aligned word (``dec_soft`` at the pins)            3 (4 at offset 0)
Column-block staging (the last block)              4
Rotation and accumulation (row block 9)            5
Count of row block 9, then the total               6, 7
Verdict register (``vrd_valid`` at the pins)       8
=================================================  =======

An aligned word is at the pins in cycle 3 after its last input word, and in
cycle 4 at offset 0, where it is a single input word and the shifter waits
for the next input word. The verdict is at the pins in cycle 8 after the
codeword's last input word (9 at offset 0), inside the limit of 12. The hunter's two score stages and its
decision run beside the shifter: a decision for window m, whose last word
is captured in cycle m + 3, is in the state registers in cycle m + 6, and
aligned word 4 of that frame is formed in cycle m + 7. The shifter passes 48
aligned symbols in every cycle while locked.

Size
----

The size is set by ``SCORED_OFFSETS``, the hunter's offsets per cycle.
Release 2.0's netlist gave these counts (cells including flip-flops and
clock gates, memories aside; after the tree means placement, spare
cells, the clock tree and hold repair, without taps and end caps, as the
sign-off counts instances):

================  ================  ================  ===========================
SCORED_OFFSETS    Synthesized       After the tree    Run
================  ================  ================  ===========================
16                43,594            49,909            c16
32                49,490            57,083            c32
48                55,276            not placed        synthesis only
================  ================  ================  ===========================

16 lands nearest the planned 50,000 instances, so ``SCORED_OFFSETS`` is
16, and hunting covers the 48 offsets in three dwells of one frame length
each. The other values of the range are simulated by the hunter's unit
testbench only, at 16, 32 and 48 offsets. Release 2.0's routed block has
51,505 instances (run r13), 3.0% over 50,000, with 5,416 taps and end caps
beside them. Releases 1.0 to 1.3 had 72,791 to 75,105: their syndrome
checker, with four 256-bit rotators and a parallel count of the 2,432
checks, took about 36,600 cells against the 11,000 estimated. Release
2.0's checker (15,733 cells) serves a block's circulants one a cycle
through one rotator and counts each row block as it becomes final
("Syndrome check and verdict"), with the verdict's cycles unchanged.

Cells by unit
~~~~~~~~~~~~~

``make unit-cells`` counts the cells of the synthesized netlist and of a
placed stage by unit (``scripts/unit_cells.py``). A cell whose instance path
names a unit belongs to it, and an unnamed cell takes the unit of the cells
it drives, else of its drivers. Cells that the layout adds are counted on
rows of their own. Memories are left out, and the placed total is the
instance count that the sign-off's placement check gives. The estimate is
the plan's share of 50,000 instances at 32 offsets. Release 1.3's netlists
were counted in run m1 (on the netlists of run r11), release 2.0's in run
r13 and release 3.0's, built at 876.8 ps, in run r14:

=======================  ========  ============  ============  ============  ============  ============  ============
Unit                     Estimate  1.3           1.3           2.0           2.0           3.0           3.0
                                   synthesized   placed        synthesized   placed        synthesized   placed
=======================  ========  ============  ============  ============  ============  ============  ============
Input capture            1,500     1,470         1,467         1,470         1,453         1,538         1,483
Hunter (16 offsets)      22,500    9,376         9,252         8,948         8,843         9,731         9,534
Shifter                  2,500     1,712         1,720         1,707         1,706         1,714         1,709
Syndrome checker         11,000    36,581        36,623        15,733        15,725        15,809        16,182
Hold buffer              3,000     5,905         5,795         5,847         5,706         5,898         5,807
Tap engine               4,000     4,767         4,712         4,879         4,738         5,304         5,279
Snapshot store           1,000     1,333         1,289         1,339         1,350         1,334         1,344
Configuration            3,500     3,645         3,663         3,614         3,571         3,681         3,661
Top and wrappers         1,000     46            30            46            28            46            28
Clock tree                                       552                         468                         413
Hold repair                                      2,003                       2,312                       2,640
Setup and slew repair                            3,782                       3,851                       3,433
Port buffers                                     753                         751                         726
Scan enable tree                                 286                         257                         239
Spare cells                                      864                         738                         702
test_mode buffers                                                            8                           8
Total                    50,000    64,835        72,791        43,583        51,505        45,055        53,188
Cell area, um2                     8,712.6       10,212.4      6,741.9       8,181.4       6,884.7       8,416.6
=======================  ========  ============  ============  ============  ============  ============  ============

For the faster grade the input capture registers 16 partial sums of 5
bits in place of 8 of 6 (32 flip-flops more), and the configuration adds
the 10 flip-flops of ``weak_offset`` ("Timing plan"). Built at 876.8 ps, the
input capture has 1,538 cells (266.6 um2) synthesized and 1,478 placed
(312.6 um2), against 1,471 and 1,446 (254.5 and 300.2 um2) for release
2.0's RTL at the same period, and the configuration 3,648 and 3,605 cells
against 3,617 and 3,612. The placed block grows by 8.4 um2 of cell area, to
7,898.1 um2.

The hunter's estimate is for 32 offsets, and at 16 it takes about 9,000
cells. For the faster grade it holds 30 more flip-flops, the copies of its
group register ("Offset groups"). Built at 876.8 ps, the hunter took 9,550
cells (1,383.3 um2) after synthesis and 9,416 (1,463.9 um2) after
placement, against 9,207 (1,355.6 um2) and 9,095 (1,433.1 um2) for release
2.0's RTL in the same flow, and the placed block 7,926.8 um2 against
7,889.7 um2. Release 2.0's syndrome checker is 1.4 times its estimate, for its
2,432 check flip-flops and the queue, rotator and count around them. The
hold buffer is about 2,800 over, and its 2,304 write and read data
flip-flops (128 bits of each at each of the nine macros) are the reason.
The tap engine is about 800 over (20%), for its 768 agreement terms and
64 twelve-input counts. No other unit is over its estimate.

For the faster grade the syndrome checker adds 19 flip-flops, the second
copy of the count select. Synthesized at 876.8 ps, it has 15,781 cells and
2,455.2 um2, against 15,673 cells and 2,438.9 um2 for release 2.0's RTL in
the same flow. The tap engine is unchanged.

Timing plan
-----------

At the slow corner a wclk cycle holds about 800 ps of logic after 29 ps of
setup uncertainty, the 5% derate and the scan flip-flop's clock-to-output
and setup. Inputs are registered at the pins and every output leaves a
register. LVT is the base flavour of flip-flops and clock buffers.
Synthesis reads LVT, RVT and SLVT and puts RVT on paths with slack, so the
placed netlist of p3 is 65% RVT, 26% LVT and 9% SLVT cells. SLVT is kept
under 20% of cells against the specification's 25%.

Faster grade
~~~~~~~~~~~~

The faster grade runs ``wclk`` at 876.8 ps (1.1405 GHz), 87.7 ps shorter,
with the same uncertainty, derates and port budgets in ps, since the
equalizer's, decoder's and fabric's own delays at the pins do not shrink
with the clock. Release 2.0 timed at that period (runs f1 on its routed
layout and f2 on its placement, with ideal clocks) fails setup at SS on
these classes, slack in ps:

=====================  ==========  ============  ===========  ============
Class and unit         Routed      Routed worst  Placed       Placed worst
                       endpoints                 endpoints
=====================  ==========  ============  ===========  ============
Ports, input capture   26          −51.8         11           −36.5
Hunter scorers         244         −50.5         244          −64.9
Tap engine             12          −22.4         0
Weak flag              1           −16.2         1            −32.2
Syndrome count         7           −12.2         14           −29.0
=====================  ==========  ============  ===========  ============

Memories, the hunter's decision loop, the configuration path, clock gate
enables and crossings keep positive slack. The worst path,
``rx_soft[146]`` to ``u_rx.part_q[6][4]``, ends at the pin register, so it
cannot take a stage: a stage there would make the window's weak flags a
cycle late, or move ``dec_soft``. Its fix is a smaller sum at the pins with
the rest of the adder tree behind the register, where the weak flag
already reads −17.2 ps from ``u_rx.part_q`` to ``u_hunt.weak1_q``, so that
path needs a shorter structure too. No register loop fails: for every
failing pair of registers the slacks of the two arcs add up to at least
zero, and an offset, which moves slack from one arc to the other, is
therefore not excluded. The hunter's decision loop through S4 keeps
334.6 ps at 876.8 ps on the placement. The skew analysis of f2 is in the
run record (runs/grade_f1.rst).

The outline stays release 2.0's, whose routed layout uses 53.19% of the
core against a limit of 54%, so the closure has about 345 um2 of cell area
for every added register, upsizing, SLVT swap and repair. It is shared out
by class below. The shares were set on the placement of the frozen RTL,
each class's growth with a margin, and the used column is release 3.0's
routed layout less release 2.0's (runs r14 and r13, ``make unit-cells``),
in um2:

==========================================================  =======  =======
Class                                                       Share    Used
==========================================================  =======  =======
Ports and weak flag (input capture, ``weak_offset``)        60       +49.7
Hunter scorers (group copies, upsizing)                     110      +98.5
Syndrome count (second count select, upsizing)              60       +53.3
Tap engine (upsizing)                                       60       +52.6
Other units                                                 20       +11.4
Layout (tree, hold and setup repair, port buffers, spares)  35       −30.3
Total                                                       345      +235.2
==========================================================  =======  =======

The tap engine keeps release 2.0's RTL. Its failing paths in run f1 came
from a netlist synthesized for 964.5 ps, and built at 876.8 ps it closes
by sizing alone. A shorter structure would need registers on the hold
buffer's release word (``u_hold.rel_word``), and it was not made, since
sizing closes the path. Built and laid out at
876.8 ps without any RTL change (run x2), release 2.0's RTL met the
grade's setup by +25.1 ps at SS after the flow's repair, so the RTL
changes are to be judged by the margin and area they give back.

Input capture
~~~~~~~~~~~~~

The soft inputs arrive 390 ps after the mean clock, and the registers at
the pins are clocked 50 to 80 ps ahead of the mean and take hold buffers,
so little more than one adder level fits in front of them. The input
capture therefore registers the magnitude sum of each group of three lanes
(16 sums of 5 bits) beside the input register, and the rest of the
reliability sum follows in the next cycle, in the cycle of release 2.0's
weak flag. The compare with WEAK_LEVEL is one more term of that sum, so the
tree ends in a single carry. ``cfg_regs`` keeps 512 − WEAK_LEVEL in a
register of its own (``weak_offset``), loaded by the same write and reset
as WEAK_LEVEL but clocked without the register file's clock gate, and bit 9
of the 16 sums plus this offset is set exactly when the word's reliability
sum reaches WEAK_LEVEL. Release 2.0 registered sums of six lanes, which at
876.8 ps missed the input budget by 51.8 ps on its routed layout.

Both versions of the RTL were built at 876.8 ps and timed at SS after
placement (ideal clocks) and after the tree stage (propagated clocks, hold
repair), slacks in ps:

====================================================  ==========  ==========  ==========  ==========
Path                                                  2.0 placed  New placed  2.0 tree    New tree
====================================================  ==========  ==========  ==========  ==========
``rx_soft`` to the partial sums                       +18.3       +123.2      −21.8       +21.8
Partial sums to the weak flags                        +108.7      +62.1       +22.8       +43.2
WEAK_LEVEL or its offset to the weak flags            +119.1      +35.6       +5.9        +36.1
``rx_soft`` and ``rx_valid`` to the input register    +164.7      +163.4      +90.4       +121.1
``rx_valid`` to the invalid flag                      +236.7      +231.8      +217.3      +228.2
====================================================  ==========  ==========  ==========  ==========

Synthesis sizes the tree behind the register to its own estimate, so that
slack moves from build to build (from +51.5 to +194.3 ps in three
placements of sums of three and four lanes), while the margin at the pins
follows the depth at the pins. At the tree stage the input paths lose
40 to 100 ps to the early clock and the hold buffers of the pin registers.
Neither tree passed the flow's skew table (release 2.0's build reached
353.4 ps at its latest sink, and the new build's S1 offset read −86.8 ps
against the −82.3 ps that the tree stage logged), so the tree columns
rest on trees that the flow would have to build again.

Clock-skew schedule
~~~~~~~~~~~~~~~~~~~

Offsets are planned at the slow corner against the mean wclk arrival of the
unscheduled registers, with the method of "Timing Verification and
Optimization of Circuits with Level-Sensitive Latches" (T. M. Burks),
chapter III, section "Critical Loops", and chapter IV, "The Optimal Clocking
Problem": around a register loop an offset only moves slack from the paths
into a group to the paths out of it, so each offset is set to balance the
worst setup slack into and out of its group, and capped where its hold cost
at the fast corner would need buffers. ``flow/skew_analysis.tcl`` measures
the placed netlist with ideal clocks (``make skew-analysis``). Two
placements gave these worst slacks, in ps (p2 and p3 differ by the
placement that the netlist's small changes led to):

=====  ============================  ====  =======  ========  =========  =======  ========
Group  Sinks                         Run   Setup    Setup     Setup      Hold in  Hold out
                                           in, SS   out, SS   loop, SS   FF       FF
=====  ============================  ====  =======  ========  =========  =======  ========
S1     9 hold-buffer macro clocks    p2    632.4    563.8     none       −4.9     199.9
S1                                   p3    646.7    564.6     none       −5.1     201.1
S2     2 snapshot macro clocks       p2    631.6    435.9     none       −4.5     205.5
S2                                   p3    645.3    445.1     none       −5.1     205.1
S3     298 staging and shift-select  p2    120.0    52.9      401.1      45.1     18.7
S3                                   p3    187.9    221.8     403.5      27.0     11.1
S4     8 hunter state and offset     p2    137.2    73.1      292.8      56.5     31.1
S4                                   p3    261.5    165.7     437.9      58.5     12.6
=====  ============================  ====  =======  ========  =========  =======  ========

A tree offset is taken to shrink to 0.55 of itself at the fast corner. The
planned offsets and their hold cost at FF follow:

=====  ==========  =========  ===================================================================
Group  Offset, SS  About, FF  Reason and hold cost
=====  ==========  =========  ===================================================================
S1     −75 ps      −41 ps     Hold into the macros is about −5 ps at FF, on 1,242 inputs; the
                              early clock makes it about +36 ps, and the read path gains 75 ps.
                              Paths out of the macros keep about 160 ps of hold.
S2     −75 ps      −41 ps     As S1, for 300 inputs.
S3     0 ps        0 ps       The rotation and accumulation path, which the plan expected to
                              need an early launch, has at least 52.9 ps out of the group and
                              120 ps into it after the checker's count was made carry-save.
                              An early clock would only spend hold: the 1,024 rotation paths out
                              of the group hold 11.1 ps at FF, which −17 ps would turn into
                              buffers. The group stays on the tree's mean and is measured.
S4     0 ps        0 ps       The decision loop holds 292.8 ps and both sides of the group keep
                              over 70 ps, so a late clock (the plan's +40 ps) would take slack
                              from the paths out of it for nothing. It stays on the mean and
                              is measured.
=====  ==========  =========  ===================================================================

Release 2.0's netlist was analysed the same way on its own placement
(run p4, the placement stage of run r13), in ps:

=====  ============================  =======  ========  =========  =======  ========
Group  Sinks                         Setup    Setup     Setup      Hold in  Hold out
                                     in, SS   out, SS   loop, SS   FF       FF
=====  ============================  =======  ========  =========  =======  ========
S1     9 hold-buffer macro clocks    602.0    594.2     none       −6.0     187.4
S2     2 snapshot macro clocks       625.6    455.0     none       −4.0     203.7
S3     274 staging and shift-select  148.2    213.2     654.3      31.6     15.8
S4     8 hunter state and offset     204.3    169.1     422.3      45.6     17.4
=====  ============================  =======  ========  =========  =======  ========

The plan stays as it was. Hold into the macros is again about −5 ps at FF,
so S1 and S2 keep −75 ps, which leaves the setup into them near 530 ps.
The recovered checker's staging registers launch into one shared rotator,
and both sides of S3 keep over 140 ps at SS, so an offset would spend
insertion delay and, early, the 15.8 ps of hold out of the group at FF for
nothing. S4 keeps over 160 ps on both sides. S3 and S4 therefore stay on
the tree's mean.

Every offset is within ±100 ps, and unscheduled skew is to stay within
80 ps. Registers on port paths stay within 30 ps of the mean at SS and FF,
inside sign-off's 48 ps. The tree builder ignores pin latencies, so
scheduled sinks are taken off the tree before it is built and joined
afterwards at a tree node of the planned arrival, or behind delay buffers.
wclk insertion delay, taken at the latest sink, must not exceed 350 ps at
the slow corner, so the unscheduled mean is aimed at 280 ps. The routed
run r1 reached 304 ps, with the latest sink at 320 ps: S1's subtree needs
three BUFx12 stages to reach the memory row 75 ps early, so the register
tree starts one BUFx2 behind the root. Its routed offsets are S1 −77.9 ps,
S2 −72.8 ps, S3 −3.5 ps and S4 +4.5 ps at SS, all within 20 ps of plan. The
release run r3 reached 302.4 ps with the latest sink at 318.6 ps, and
offsets of S1 −82.1 ps, S2 −78.2 ps, S3 −6.5 ps and S4 +7.3 ps. In
release 1.1 each memory's clock gate stands in place of its leaf buffer
("Power"), and the data-register gates add 21 gated branches to the
register tree. Its release run r7 reached 304.6 ps with the latest sink at
334.6 ps and 49.1 ps of unscheduled skew, and offsets of S1 −79.1 ps, S2
−80.3 ps, S3 −0.3 ps and S4 +1.0 ps.

At the faster grade's 876.8 ps, release 2.0's RTL built by the flow (run
b1) put the unscheduled mean at 323.2 ps and the latest sink at 353.4 ps,
over the limit, so the register tree now hangs on the root with no
BUFx2 ahead of it: on the same placement (run x2) the mean came at
305.0 ps, the latest sink at 336.0 ps, and the memories still reached
S1 −81.7 ps and S2 −73.1 ps with 773 hold cells. Moving S1 and S2 to
−50 ps instead (run x1) clocked the memories 38 ps later against their
inputs and took 2,028 hold cells, so the plan keeps −75 ps.

Release 3.0's frozen netlist was analysed the same way at 876.8 ps on its
own placement (run p5, the placement stage of the build that run r14
signed off), in ps:

=====  ============================  =======  ========  =========  =======  ========
Group  Sinks                         Setup    Setup     Setup      Hold in  Hold out
                                     in, SS   out, SS   loop, SS   FF       FF
=====  ============================  =======  ========  =========  =======  ========
S1     9 hold-buffer macro clocks    540.4    510.7     none       −5.9     186.8
S2     2 snapshot macro clocks       540.2    361.1     none       −4.8     215.4
S3     274 staging and shift-select  139.3    129.2     637.8      37.0     9.8
S4     8 hunter state and offset     232.9    150.8     259.2      65.0     22.6
=====  ============================  =======  ========  =========  =======  ========

The plan stays as it was. Hold into the memories is about −5 ps at FF on
1,542 inputs, which S1 and S2 at −75 ps (about −41 ps at FF) turn into
about +36 ps, while the paths out of them keep over 360 ps at SS. Both
sides of S3 and S4 keep over 129 ps at SS, so an offset there would spend
insertion delay, and for an early S3 the 9.8 ps of hold out of the group
at FF, for nothing. The loops through S3 and S4 keep 637.8 and 259.2 ps
at 876.8 ps, and no register loop of the block fails at that period
(``make grade-timing`` on the same placement: 0 failing endpoints).
Routed (run r14, extracted wires), the groups reached S1 −71.2 ps, S2
−68.5 ps, S3 −6.2 ps and S4 −7.4 ps at SS, the latest sink 323.4 ps, which
keeps 26.6 ps to the 350 ps limit against release 2.0's 19.0 ps, and
unscheduled skew 52.5 ps. The register tree hangs on the root, so the
unscheduled mean came earlier and the memories' offsets came about 10 ps
short of the plan, within its 20 ps.

Fast-corner hold budget
~~~~~~~~~~~~~~~~~~~~~~~

Hold is checked at FF with 8 ps of uncertainty and the 5% derate, and the
macros' 50 ps hold carries the 10% derate of a typical-only view. Hold
buffers must stay under 10% of standard-cell area, about 1,000 um2 at the
placed area of 10,069 um2. The macro inputs are covered by S1 and S2, so
the budget goes to the 227 soft and fabric inputs, whose minimum delay is
0 ps, and to scan paths, which enter each scheduled group once because the
chains are ordered by clock group.

Floorplan
---------

The outline is frozen at a core of 260.820 x 163.080 um and a die of
262.980 x 165.240 um (43,455 um2), set as fixed numbers in the flow's
settings; the chip floorplan holds this outline, and no later netlist
moves it. It was derived once, on release 2.0's frozen netlist, by ``make
outline``, from the specification's 53% utilization (standard cells, taps
and macros over the core) and aspect ratio 1.6, with allowances for scan
(each flip-flop's scan twin), placement repair (4%), hold repair (2%), the
clock tree (one BUFx4 for every ten sinks), 52 spare clusters and the taps
of the core itself. For that netlist synthesis gives 43,594 cells and
6,741.9 um2 of cells beside the macros' 14,284.2 um2; with scan
(744.4 um2), repair and hold (404.5 um2), tree (104.7 um2), spares
(97.0 um2) and taps (157.9 um2) that comes to 52.98% of a core of 604 rows
of 4,830 sites at aspect 1.599. The floorplan stage prints the utilization
that the current netlist is planned to reach inside it, and the floorplan
check fails a die that is not the frozen outline. Releases 1.0 to 1.3 had
a core of 274.104 x 171.180 um (47,888 um2 of die), derived the same way
from release 1.0's netlist.

The west stack (a hold-buffer macro, the snapshot macros and their halos)
takes 150.9 um of the 163.1 um core, which keeps 37 rows under the tags
macro's halo where its pins' channel needs 22; the floorplan stage checks
both by query and stops on a core that would not keep them. The 757 pins
share the 263 um south edge at about 0.35 um a pin, alternating M5 and M7,
so that pins of one layer stand about 0.69 um apart, over a track pitch
and a pin width; the floorplan check holds every pin to its layer's tracks
and that spacing.

The nine hold-buffer macros stand in one row along the north edge, ordered
by slice, so that the three macros holding one 128-bit slice stand side by
side. Orientations are R0 and MY only, because the pins are on M4 on one
edge. Neighbours face each other across 10 um channels, which gives four
facing pairs and one single macro, and each macro's channel holds its
write-data and read-data registers. The snapshot macros stand at the west
end under the row, beside the tap engine. The pins run along the south
edge in the order of ``flow/pin_order.txt``: taps and verdict; lanes 0 to
23, each with its four ``rx_soft`` bits followed by its four ``dec_soft``
bits; ``rx_valid``, ``wclk`` and the decoder flags; lanes 24 to 47; then the
fabric stream, ``fclk``, the resets and the test ports. Pins are on M5 and
M7. Every input whose nearest load would stand over 50 um from its pin gets
a buffer at the pin, so that the wire to its logic lies inside the block's
timing model and not on the chip's driver.

Corner derivative
-----------------

A second chip places the block in one of its corners, with the receive
equalizer against the block's south edge and the LDPC decoder against its
east edge. For that chip the block is laid out again, in a square outline,
as the corner derivative (``fsync_corner``). It is release 3.0's RTL and
synthesized netlist, unchanged, so its ports, registers and cycles are
release 3.0's, and it is laid out and timed at the line clock (964.5 ps)
alone. You build it by adding ``LAYOUT=corner`` to a layout target, as in
``make place LAYOUT=corner``. The build copies in release 3.0's netlist only
if it has the checksums recorded in ``flow/layouts/corner_netlist.sha256``,
runs every stage from the floorplan on at 964.5 ps and six threads, and
writes into ``build/corner``. The settings are in
``flow/layouts/corner.tcl`` and ``flow/layouts/corner.mk``, and "Design
review" (I1 to I4) gives the reasons for them.

Outline
~~~~~~~

``make outline LAYOUT=corner`` derives the outline as in "Floorplan", from
release 3.0's netlist, at 53% utilization and aspect ratio 1.0. It lays out
the derivative's memory plan in every core that it tries, so the taps are
counted around the memories where they will stand. On the commit of run k1
(3a7b69b) it gave these areas:

=======================================  ========
Area                                     um2
=======================================  ========
Synthesized standard cells               6,884.7
Memories (nine 256x128, two snapshot)    14,284.2
Scan twins of the flip-flops             751.0
Placement and hold repair (4% and 2%)    413.1
Clock tree (10,345 sinks)                105.6
Spare cells (52 clusters)                97.0
Taps                                     164.8
=======================================  ========

The core is 767 rows of 3,833 sites, 206.982 x 207.090 um (aspect 0.999),
at a planned utilization of 52.96%, and the die is 209.142 x 209.250 um
(43,763 um2), inside the derivative's locked goal of at most 44,200 um2.
The core is fixed in the settings, and the floorplan stage lays it out as
given.

Memory plan
~~~~~~~~~~~

Soft data enters at the south edge, aligned words leave at the east edge,
and the taps and the verdict return at the south edge. The hold buffer
stands between the shifter, which writes it, and the tap engine, which
reads it and publishes each new set to the snapshot store. The plan
therefore keeps the south and east of the core for the path from the input
capture through the hunter and the shifter to the syndrome checker and the
decoder, and puts the memories in the north and west.

Release 3.0's row of nine memories is about 216.5 um long with its
channels, more than the side of any square under the goal, so the
derivative has a plan of its own. Slices 0 and 1 of the three banks stand
along the north edge from the west corner, flush with the core top, in
three facing pairs. Slice 2's three memories stand under the west end of
that row with a 10 um channel between the rows: two of them are a facing
pair and the third faces the open core. The snapshot memories stand at the
north-east corner, the tags memory under the taps memory, both in R0, so
that their pins face west toward the tap engine. As in release 3.0, each
channel holds its memories' write-data and read-data registers. Places are
lower-left corners in k1's DEF:

===================================  ===========  =======  =======
Memory                               Orientation  x, um    y, um
===================================  ===========  =======  =======
Hold buffer, bank 0, slice 0         MY           1.080    124.128
Hold buffer, bank 1, slice 0         R0           27.756   124.128
Hold buffer, bank 2, slice 0         MY           48.438   124.128
Hold buffer, bank 0, slice 1         R0           75.114   124.128
Hold buffer, bank 1, slice 1         MY           95.796   124.128
Hold buffer, bank 2, slice 1         R0           122.472  124.128
Hold buffer, bank 0, slice 2         MY           1.080    30.096
Hold buffer, bank 1, slice 2         R0           27.756   30.096
Hold buffer, bank 2, slice 2         MY           48.438   30.096
Snapshot taps (33.25 x 46.8 um)      R0           174.798  161.328
Snapshot tags (14.63 x 6 um)         R0           193.428  151.296
===================================  ===========  =======  =======

The floorplan stage checks the memories by query, as for release 3.0. In
k1 the narrowest channel in front of a memory's pins is 9.956 um, and 548
rows stand under the tags memory's halo where its pins need 22.

Pins
~~~~

The pins follow ``flow/pin_order_corner.txt`` edge by edge. On each edge
they are spread evenly over the longest stretch that stands clear of the
memories near it, from 2.0 um inside the corner, alternate between the
edge's two layers and move to the nearest track of their layer. M5 and M7
run vertically, so they take the south edge as in release 3.0. On the east
and west edges every pin of one of them would stand on the same track, so
those edges take the horizontal M4 and M6. Run k1 placed them so:

=====  ======  ====  ================  ========  ================================================
Edge   Layers  Pins  Span, um          Step, um  Order (south west to east, east and west
                                                 south to north)
=====  ======  ====  ================  ========  ================================================
South  M5, M7  457   2.000 to 207.142  0.450     ``tap_coef``, ``tap_valid``, ``tap_restored``,
                                                 ``vrd_*``, ``wrst_n``, ``wclk``, ``rx_valid``,
                                                 ``rx_soft`` lanes 0 to 47
East   M4, M6  195   2.000 to 149.296  0.759     ``dec_soft`` lanes 0 to 23, ``dec_valid``,
                                                 ``dec_start``, ``dec_frame``, ``dec_soft`` lanes
                                                 24 to 47
West   M4, M6  105   2.000 to 28.096   0.251     Fabric stream, ``fclk``, ``frst_n``, ``sclk``,
                                                 ``test_mode``, ``scan_en``, ``scan_in``,
                                                 ``scan_out``
North          0
=====  ======  ====  ================  ========  ================================================

The east pins stop under the snapshot stack and the west pins under slice
2's memories. The floorplan stage stops if two pins of one layer stand less
than a pitch and a pin width apart. Every input whose nearest load would
stand over 50 um from its pin gets a buffer at the pin, as in release 3.0.
In k1 that is 92 inputs (46 of ``rx_soft``, 32 of ``cfg_in_data``, 13 of
``scan_in`` and ``wrst_n``), against 30 in release 3.0's placement.

Placement
~~~~~~~~~

.. image:: ../runs/k3_place.png
   :width: 360

The placement of run k3, before the tree: the hold-buffer channels'
registers (yellow) between the memories, the input capture (orange) and
the hunter (red) over the ``rx_soft`` pins, the shifter (pink) north of
them, the syndrome checker (blue)
toward the decoder's edge, the tap engine (green) at the inner corner of
the memories and beside the snapshot store (violet) under the snapshot
memories, and the configuration path and repair cells (grey).

Run k1 is ``make place LAYOUT=corner`` on commit 3a7b69b at six threads.
Release 3.0's placement is run p5, at 876.8 ps and eight threads. Each is
timed at SS with ideal clocks at its own period, so their slacks do not
compare directly. Both worst paths run from the input capture's partial
sums to the hunter's weak flag.

=====================================  ================  ================
Figure                                 Release 3.0 (p5)  Derivative (k1)
=====================================  ================  ================
``wclk`` period                        876.8 ps          964.5 ps
Worst setup slack                      +23.3 ps          +33.7 ps
Cells, without taps and end caps       49,172            50,001
Cell area                              8,013.6 um2       8,034.3 um2
Utilization                            52.79%            52.45%
SLVT share of cells                    8.59%             7.85%
Spare clusters                         39                45
Half-perimeter wire, layout tool       453,778 um        526,246 um
=====================================  ================  ================

``make unit-wires`` (``scripts/unit_wires.py``) reads a stage's DEF and
gives each unit's cells and region, the half-perimeter wire of the nets
by the unit of their driver, the wire of the buses between units and of
the nets at the memories. Units and unnamed cells are taken as in "Cells by
unit". A buffer that the layout adds takes the unit of its loads and counts
in its cells, but the regions come from the synthesized cells alone, so
that the buffers of a long net do not stretch them. Regions are the area
centroid and the span of 90% of the cells on each axis, in um:

=================  ======  ========  ==============  ===============  ==============  ==============
Unit               Cells   Of them   Centre, k1      x, k1            y, k1           Centre, p5
                   (k1)    added
=================  ======  ========  ==============  ===============  ==============  ==============
Input capture      1,654   153       143.0, 34.1     132.0 to 154.0   13.4 to 61.4    150.1, 17.8
Hunter             9,980   359       124.4, 56.1     102.1 to 161.3   25.2 to 113.5   139.3, 33.1
Shifter            1,892   190       144.5, 77.5     134.6 to 156.8   55.2 to 105.4   144.8, 49.1
Syndrome checker   16,774  960       177.4, 69.2     150.1 to 203.4   32.5 to 106.0   207.7, 40.5
Hold buffer        7,014   1,239     70.6, 128.3     20.7 to 172.9    68.7 to 199.9   96.3, 103.0
Tap engine         5,834   587       123.0, 123.8    83.9 to 165.0    98.1 to 157.0   66.7, 43.3
Snapshot store     1,843   571       163.0, 151.5    146.2 to 174.9   121.1 to 182.4  48.5, 30.9
Configuration      4,165   538       139.5, 116.9    116.3 to 160.9   90.9 to 146.2   77.4, 15.0
=================  ======  ========  ==============  ===============  ==============  ==============

The datapath runs north from the ``rx_soft`` pins: the input capture over
its pins, the hunter and the shifter above it, and the syndrome checker to
the east, toward the decoder. The hold buffer fills the channels of the
memories. The tap engine stands between the inner corner of the memories,
where the released word leaves the hold buffer, and the snapshot memories,
and the snapshot store and the configuration stand beside it.

The buses were traced from the registers that launch them through every
buffer and inverter behind them, and the read selection from the hold
buffer's 1,152 read-data registers through its logic to the released word.
A bit's mean wire, in um:

=====================  ====================================  ====  ======  ======
Bus                    Registers                             Bits  p5      k1
=====================  ====================================  ====  ======  ======
Window words 1 and 2   ``u_rx.word1_q``, ``u_rx.word2_q``    384   19.2    21.2
Window word 0          ``u_rx.word0_q``                      192   28.8    27.2
Aligned word           ``u_align.dec_soft``                  192   337.3   367.3
Released word          ``u_hold.rel_word``                   192   14.4    16.4
Working taps           ``u_tap.tap_coef``                    256   65.2    269.9
=====================  ====================================  ====  ======  ======

The window stays inside the input capture, the hunter and the shifter
(registers between x 121.8 and 148.9 um and y 20.8 and 70.2 um in k1). The
aligned word runs from the shifter (centre 143.9, 86.4) to the syndrome
checker east of it, to the ``dec_soft`` pins on the east edge and to the
write-data registers in the memory channels (x 20.3 to 119.3, y 51.4 to
208.0 um). The released word leaves the hold buffer at the inner corner of
the memories (x 68.8 to 100.0, y 96.4 to 119.6 um) and reaches the tap
engine beside it. The working taps' registers stand beside the snapshot
memories (centre 154.2, 145.6), where the taps are stored, restored and
read by the configuration, while the 256 ``tap_coef`` pins stand at the
west end of the south edge (x 2.0 to 116.7 um), so each bit crosses most of
the block. In release 3.0 the registers, the snapshot memories and these
pins were all at the west end.

The wire of these paths and of the nets at the memories, in um:

============================================  ========  ========  ========
Wire                                          p5        k1        Change
============================================  ========  ========  ========
Window words 1 and 2                          7,391     8,130     +739
Window word 0                                 5,533     5,230     −303
Aligned word, to the write-data registers     64,754    70,527    +5,773
Into the nine memories (1,242 nets)           10,105    8,185     −1,920
Out of the nine memories (1,152 nets)         55,207    41,936    −13,270
Read selection, to the released word          31,161    43,526    +12,364
Released word, to the tap engine              2,765     3,145     +380
Working taps                                  16,704    69,088    +52,384
Into the snapshot memories (292 nets)         3,471     4,563     +1,092
Out of the snapshot memories (284 nets)       6,044     10,293    +4,249
Other nets                                    250,579   261,530   +10,951
Total                                         453,713   526,153   +72,440
============================================  ========  ========  ========

The totals are within 0.02% of the layout tool's. The nine memories'
nets belong to the hold buffer. Its write path, from the aligned word into
the memories, costs 3.9 mm more than in release 3.0, and its read path, out
of the memories and through the selection to the released word and the tap
engine, 0.5 mm less. The read data now reach the registers in their
channels in 36.4 um a net against 47.9 um in p5, where the memory at the
east end of the row, which faces the open core, averages 110.1 um, but the
selection from those registers to the released word grows by about as
much. The snapshot pair's nets belong to the snapshot store, and its read
taps also load the tap engine. They cost 5.3 mm more, since the tap
registers stand south-west of the taps memory's pins and its read taps
average 37.6 um a net against 20.5 um. The working taps alone add 52.4 mm,
72% of the derivative's added wire.

Run k2 (commit 8fff0f5 with the soft input at the west end of the south
edge and the taps and verdict at its east end) put the tap pins nearer the
tap registers. The registers stayed beside the snapshot memories, about
150 um north of the pins, so the working taps still took 51.5 mm, 17.6 mm
less than in k1, while the soft data now crossed the block on its way to
the decoder. Global placement fell from −12.2 to −72.5 ps and placement
closed at +23.6 ps against k1's +33.7 ps. The taps change only when a
clean codeword steps them, so their wire costs little power, and the pin
order stays k1's.

By the unit of the driver, in um, with the wire of the other nets beside
it:

==========================  ========  ========  ===============  ===============
Nets driven by              p5        k1        p5, other nets   k1, other nets
==========================  ========  ========  ===============  ===============
Input capture               16,538    18,031    4,322            5,936
Hunter                      64,271    63,647    63,948           62,798
Shifter                     20,388    22,900    11,591           10,467
Syndrome checker            72,939    74,818    67,971           68,466
Hold buffer                 177,023   173,280   27,132           24,592
Tap engine                  22,793    47,137    18,297           20,540
Snapshot store              29,430    61,193    7,393            10,705
Configuration               30,641    45,004    30,233           37,883
Input ports                 4,355     4,315     4,355            4,315
``scan_en``, ``test_mode``  9,578     9,796     9,578            9,796
Clock nets (ideal)          5,202     5,474     5,202            5,474
Top level, spare ties       556       558       556              558
==========================  ========  ========  ===============  ===============

Most of the growth of the tap engine, the snapshot store and the
configuration is the working taps, whose unnamed inverters and buffers
take the unit of their loads. Of the other nets, the configuration's grow
by 7.7 mm, because the fabric stream's pins moved to the west edge under
the memories while its logic stands in the middle of the core, among the
registers that it serves.

Clock tree
~~~~~~~~~~

The tree is planned as in "Clock-skew schedule", with the same groups and
the same method. ``make skew-analysis LAYOUT=corner`` measured two
placements of the derivative with ideal clocks: k1, and k3, whose two end
pins of the east and west edges stand one track further in (commit
029bbfe) and which is the layout that the release signs off. In ps:

=====  ============================  ====  =======  ========  =========  =======  ========
Group  Sinks                         Run   Setup    Setup     Setup      Hold in  Hold out
                                           in, SS   out, SS   loop, SS   FF       FF
=====  ============================  ====  =======  ========  =========  =======  ========
S1     9 hold-buffer memory clocks   k1    602.2    614.9     none       −5.8     187.4
S1                                   k3    596.5    611.9     none       −5.8     187.4
S2     2 snapshot memory clocks      k1    629.4    463.5     none       9.3      217.5
S2                                   k3    623.8    459.5     none       7.6      218.5
S3     274 staging and shift-select  k1    167.0    133.1     668.8      47.9     21.5
S3                                   k3    87.9     188.0     669.4      47.5     10.4
S4     8 hunter state and offset     k1    222.8    152.1     264.8      70.7     22.8
S4                                   k3    193.6    35.2      233.3      76.2     20.0
=====  ============================  ====  =======  ========  =========  =======  ========

The plan stays release 3.0's. Hold into the hold-buffer memories is
−5.8 ps at FF on 1,242 inputs, as in release 3.0, so S1 keeps −75 ps
(about −41 ps at FF). S2 balances its setup at about −83 ps, and −75 ps
keeps its memories on S1's schedule. The balance point of S3 moves from
−17 ps in k1 to +50 ps in k3, so it follows the placer rather than the
design, and both sides keep at least 87.9 ps at SS. A late S3 would also
add its offset to the insertion delay of 274 sinks, where the latest sink
keeps about 20 ps to the 350 ps limit. S4 would balance early, at −35 and
−79 ps, but its 20.0 ps of hold out of the group at FF caps it near
−27 ps before hold buffers are needed. The block's worst routed paths
(k3, +22.1 ps in the layout tool's final timing at SS) run from the input
capture's window to the scorers' partial sums, in no group, so an early
S4 would spend hold for paths that are not the worst. S3 and S4 therefore
stay on the tree's mean.

The tree trades the other way from release 3.0's. Release 3.0 hangs the
register tree on the root with no delay buffer, to keep the latest sink
inside 350 ps at 876.8 ps, and accepts a wider spread. The derivative
keeps that tree, and in the square the sinks stand closer together, so
the spread shrinks while the insertion grows. Routed, from the offset
tables at SS:

==================================  ======================  ===================
Figure                              Release 3.0 (r14, r15)  Derivative (k3)
==================================  ======================  ===================
S1, S2, S3, S4 offsets              −71.2, −68.5, −6.2,     −85.3, −69.2, −2.7,
                                    −7.4 ps                 +0.2 ps
Insertion at the latest sink        323.4 ps                331.0 ps
Margin to the 350 ps limit          26.6 ps                 19.0 ps
Unscheduled skew                    52.5 ps                 33.5 ps
==================================  ======================  ===================

Every offset is within 20 ps of its plan and within ±100 ps. At FF the
groups reach −42.5, −38.7, −2.0 and −0.1 ps, the latest sink 196.7 ps and
the unscheduled skew 20.7 ps.

Power
-----

On the workload run, release 1.0 (run r3) drew 78.3 mW at TT: 58.3 mW
from the Liberty views and 20.0 mW that the specification adds for the
macros (2.0 mW for each hold-buffer macro and 1.0 mW for each snapshot
macro, whatever their clocks do). Of the 58.3 mW, 30.8 mW was the macros'
internal power. Each macro view charges 1.345 pJ on every clock edge,
rising and falling, with or without ``ce_in``, so a macro on the free-running
``wclk`` costs 2.8 mW however rarely it is used. Release 1.1 therefore
clocks each macro only in the cycles in which it is accessed, and the
hold buffer's data registers only in the cycles that load them.

Memory accesses
~~~~~~~~~~~~~~~

A hold-buffer bank is written while its codeword arrives, one line every
other cycle, and read while a clean codeword is released, again one line
every other cycle. The three macros of a bank are accessed in the same
cycles. In steady clean traffic a bank takes one codeword in three, so each
hold-buffer macro is accessed in 360 of every 1,080 cycles (180 writes and
180 reads). The snapshot macros are accessed once for each published set
(one write per clean codeword), once for each restore and once for each
register read of ``SNAPSHOT``, which is at most 3 cycles in 1,080. The
sign-off's activity of the workload on release 1.0's layout (run e1) gives
the share of cycles in which each macro's ``ce_in`` is 1:

==========================  =========  ==================  ===========================
Macros                      Accessed   Internal power now   Clocked only on access
==========================  =========  ==================  ===========================
Hold buffer, bank 0 (3)     22.2%      3 x 2.80 mW         3 x 0.62 mW
Hold buffer, bank 1 (3)     19.7%      3 x 2.80 mW         3 x 0.55 mW
Hold buffer, bank 2 (3)     21.0%      3 x 2.80 mW         3 x 0.59 mW
Snapshot taps and tags      0.15%      2 x 2.79 mW         2 x 0.004 mW
All 11                                 30.76 mW            5.28 mW
==========================  =========  ==================  ===========================

Clocking each macro only on access is expected to save 25.5 mW on the
workload, and 22.4 mW in steady clean traffic (16.8 mW in the hold buffer,
5.6 mW in the snapshot store).

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each macro has a gate of its own (``memory_clock_gate``, ICGx8DC), which
drives only that macro's clock pin and is held open by ``test_mode`` in
shift. The enable is the command register that the macro samples at the
gated edge: ``ce_q`` of each hold-buffer slice and ``ram_ce`` of the
snapshot store (one gate for each of its two macros). Every access, whether
a hold-buffer write or release read, a snapshot write, a restore read or a
register read of ``SNAPSHOT``, already sets that register. The register is
loaded at edge k, the gate's latch takes it while the clock is low in
cycle k, and the gate passes edge k + 1, at which the macro samples the
command. The enable must therefore be settled by edge k + 1 at the gate's
clock pin, less the gate's setup. An enable taken from the access sources a
cycle earlier would open the gate at edge k, when the macro still sees the
old command, and close it at k + 1, so every access would be lost.

The gate takes the place of the macro's leaf buffer in the tree. The
memory subtree is already the shortest path from the root, so a gate in
series behind the leaf would push S1 past its tolerance or the latest sink
past the 350 ps limit (the design review, P2). S1's nine gates hang on one trunk buffer
at the middle of the memory row, which hangs on a feed buffer at the tree
net of the planned arrival. S2's two gates each hang on a tree net near the
snapshot macros. The kit's ICGx1 would give about 150 ps of delay and
300 ps of slew into a 25 fF macro clock pin at SS, past the 227 ps of the
macro view's table, while ICGx8DC gives 37 ps and 45 ps. Replacing the
leaf buffers of release 1.0's tree by these gates, with wires estimated
from the extraction rules (run e1), put the memories between 208.0 and
230.5 ps at SS (offsets −94.4 to −71.9 ps against a mean of 302.4 ps), the
latest sink at 325.4 ps, hold into the memories at +8.9 ps at FF before
hold repair, and 35.9 ps of slew at each macro clock pin. The enables' clock
gating checks had +448.1 ps of setup slack at SS and +123.7 ps of hold slack
at FF.

Other registers
~~~~~~~~~~~~~~~

An idle flip-flop on ``wclk`` costs about 1.25 uW in its clock pin. The
groups of release 1.0 that load in a minority of cycles and stood outside
a clock gate are listed below, with their load rates from the same
activity (each taken from the register that enables the load). A group is
gated where it saves over 0.5 mW, which pays many times for an ICGx1
(0.4 uW) and the few buffers of its gated branch.

===================  ===========  ============  =========  ============  ==========
Group                Flip-flops   Load rate     Power      Most saved    Gated
===================  ===========  ============  =========  ============  ==========
Write data           1,152        12.3%         1.45 mW    1.24 mW       Yes
Read data            1,152        7.4 to 9.9%   1.49 mW    1.28 mW       Yes
Memory address       72           19.7 to 22%   0.09 mW    0.07 mW       No
Released word        194          51.7%         0.33 mW    0.14 mW       No
Bank tags            84           0.07%         0.10 mW    0.10 mW       No
===================  ===========  ============  =========  ============  ==========

The write data of a slice is clocked by ``load_even`` or ``load_odd`` (the
middle slice has a gate for each half), and the read data by ``read_q``.
The other flip-flops of the syndrome checker, the input capture and the
aligner load in every cycle of traffic, and the scorers, tap engine,
snapshot write data and register file were gated already. Together with
the memories this plan expects to save about 28 mW on the workload, to
about 50.5 mW.

Result
~~~~~~

Release 1.1's run r7 drew 49.1 mW on the workload, 29.2 mW less than
release 1.0, against the plan's 28 mW: 25.4 mW from the memories (plan
25.5 mW), 2.2 mW from the data registers (plan at most 2.5 mW), and about
1.6 mW that the plan did not count, from the clock buffers behind the data
gates and the enable multiplexers that the gates replace. The memory clock
pins see 33.8 to 34.3 ps of slew at SS, the memory gates' enables keep
+444.9 ps of clock gating setup slack at SS and +112.0 ps of hold at FF,
and hold into the memories is +21.7 ps at FF. The run record
runs/signoff_r6.rst has the figures by kind and by unit.

Unchanged
~~~~~~~~~

The 20.0 mW that the specification adds for the macros, and leakage
(1.48 mW at TT, of which 1.42 mW is in the macros), do not change. The
standard cells leak 0.06 mW at TT, so threshold swaps would save nothing
worth a run.

Supply grid
~~~~~~~~~~~

Signal and supply routing use M1 to M7. The grid has M1 and M2 rails, M5
and M6 straps at a 5.4 um pitch, and M7 straps at 10.8 um that are the
block's supply pins, through which the chip feeds it. Each macro is
strapped on M5 over its M4 supply pins. The static drop limit is 3% on each
rail, with 2.0 mW for each hold-buffer macro and 1.0 mW for each snapshot
macro. The block has no levels inside it, so the 3% is judged on the
block alone, from its M7 pins. In the chip the grid above the pins adds its
own drop, and the two share the 3% ("Tropea-FSYNC integration",
"Supplies").

Test
----

Full scan uses 16 chains, each within one clock domain: 15 in wclk and one
in fclk. After the floorplan each flip-flop becomes its scan twin (SDFH,
which has only an inverted output, so the chains invert); after the first
global placement the chains are stitched by clock group, then by place.
Reset synchronizer and ``sync_cell`` flip-flops are not scanned, and
``test_mode`` bypasses the reset synchronizers and selects ``sclk`` at both
clock roots. Clock gates are the kit's ICG cells behind ``clock_gate``,
with their test enable on ``test_mode``, on the scorers, the tap engine, the
snapshot store, the hold buffer's data registers and the register file.
Each macro's gate (``memory_clock_gate``) has its test enable on
``test_mode`` too, so that every macro is clocked in shift.

The placement stage gives ``test_mode`` one buffer in each hold-buffer
channel, and the tree stage puts each clock mux's select inverter beside
its mux, which the tree builder moves into the middle of its tree. The
other clock gates' test enables take the placer's buffering. On release
3.0's routed layout (``make test-mode-slews SLEW_STAGE=base``, the timer
at SS on the flow's extraction) the worst slew at a test enable is, by
unit:

=========================  =====  ===========
Unit                       Gates  Worst, ps
=========================  =====  ===========
Hold buffer (channels)     30     177.5
Configuration              19     207.3
Hunter                     2      132.8
Snapshot store             3      211.5
Syndrome checker           11     176.8
Tap engine                 1      34.7
=========================  =====  ===========

None of them is the block's worst slew (302.2 ps at a scan enable buffer's
input in the same timer), so no further buffering was added. Before the
select inverters were moved, the wclk mux's select reached 344.1 ps.

ECO
---

From release 1.2 the layout carries spare cells, so that a late fix can be
made as a metal-only change: the routed and filled layout is a set of base
layers, and a change reconnects spares that are already placed and routes
the nets that it touches. A metal-only change can repair electrical
figures (slew, load, a weak or far driver), add or remove buffering on a
net, invert or gate a signal with a few gates, and mend a small logic
fault whose fix fits the spares within reach. It cannot add a memory,
widen a bus or add more state than the spare flip-flops hold, and it
cannot move a pin or a macro.

Spare clusters
~~~~~~~~~~~~~~

Each cluster holds the cells that small fixes in this block need, in the
RVT flavour that most of the netlist uses (43,635 of 71,839 cells in
release 1.1):

==========  =====  ==============================================================
Cell        Count  Use in a fix
==========  =====  ==============================================================
INVx2       2      Inversion, or an inverter pair as a buffer
BUFx2       2      Splitting a load off a net, a delay on a short hold path
BUFx4       2      Driving a long or heavily loaded branch
NAND2x1     2      Gating and decoding (with the inverters, any two-input function)
NOR2x1      2      Gating and decoding
AOI21x1     1      A select or a qualified set, in one stage
OAI21x1     1      A select or a qualified clear, in one stage
XOR2x2      1      A parity, compare or polarity fix
XNOR2x2     1      A compare bit
SDFHx1      1      One bit of state (the netlist's own scan flip-flop)
TIELOx1     2      Ties of the cluster's gates and of its flip-flop
TIEHIx1     1      A constant 1 for a change
==========  =====  ==============================================================

A cluster holds 18 cells in 1.87 um2. Clusters stand on a 27 um grid over
the standard-cell rows, which places 37 of them; the spare stage then adds
a cluster at the register farthest from any cluster, by query of the
placement, until every register is within 30 um (Manhattan) of one. That
added 11 clusters in the channels of the hold-buffer memories in release
1.2, 48 in all (864 cells and 89.6 um2). Release 2.0's smaller core gets
41 clusters (738 cells and 76.5 um2, 0.18% of the core; run r13), and the
floorplan's allowance counts 52, the margin that a netlist placed at
another thread count needed for release 1.3's core. The floorplan
counts this area as an allowance before the spare stage, and the own
utilization check (52 to 54%) counts the placed spares. Because every
cluster holds every cell, the distance from a register to the nearest
spare of any one kind is its distance to the nearest cluster:

==============  =========  =====================================
Unit            Registers  Farthest register to a cluster (um)
==============  =========  =====================================
u_synd          3,601      27.7
u_hold          2,837      28.9
u_hunt          1,115      26.6
u_rx            629        26.4
u_tap           597        24.8
u_cfgr          546        26.0
u_snap          358        26.7
u_align         229        20.5
u_rsp_fifo      214        23.2
u_req_fifo      202        24.4
u_cfgp          84         25.2
others          9          22.2
==============  =========  =====================================

The distances are taken at the spare stage, on the global placement. Legal
placement then moves no spare more than 4.3 um from its cluster's place
(run r8). The ECO stage takes a spare within 60 um of the place that a
change names, so each register has at least four clusters in reach.

Tie-off
~~~~~~~

Every input of a spare gate is on the cluster's first tie-low cell, and
the clock, data, scan input and scan enable of its flip-flop are on the
second, and every output is open. Spare flip-flops are on no scan chain.
Spares are named ``spare_`` with the cluster and the cell
(``spare_c29_BUFx4_0``), and their tie nets ``spare_c29_tie_gates`` and
``spare_c29_tie_flops``. Spare gates and tie cells are made dont-touch
only after their supplies are joined, because ``global_connect`` skips
dont-touch cells. Spare flip-flops stay free, because the tree builder
stops at a dont-touch flip-flop. A spare is free while all its inputs
are on its cluster's tie nets.

Using a spare flip-flop adds a sink on the nearest wclk leaf net, so the
tree's balance and the latest sink (334.6 of 350 ps in release 1.1) must
be judged again. It also needs a place in a scan chain, with the chain
file and the scan shift test updated, or it is listed as a scan exception
with its reason.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off needs no entry for the spares, and its report of run r8
names none of them. An entry that matches nothing would fail, so none is
written. A flat timing session reports the 48 spare flip-flops as
unclocked registers, since their clocks are tied low. The floorplan check exempts spare flip-flops from its rule
that every scan flip-flop is in a chain, checks that they are on none,
that the clusters are as planned, and that every spare input is on its
tie net before the ECO stage, and it fails on a spoiled DEF with a spare's
scan enable on ``scan_en``. The release is judged with the sign-off's
``[frozen]`` check against the base layout of the same run: logic changed
only by buffers, the same cells in the same places (fill included), pins,
pin order and outline.

Verification
------------

The reference model (model/fsync_model.py) runs the block word by word and
gives the expected aligned words, verdicts, tap sets and responses of each
case; model/gen_cases.py writes the cases into tests/cases/ and checks each
one for every landing of its configuration writes from 3 to 20 words after
they are sent. Like the checker, the model takes CHECK_LIMIT and WEAK_LIMIT
with a codeword's last word, so a write that lands between the last word
and the verdict applies from the next codeword. The self-checking testbench
(tb/fsync_tb.sv) has eleven runs, ``losshold`` among them since release 1.3:

===============  ==================================================================
Run              What it covers
===============  ==================================================================
workload         Sustained locked traffic with errored codewords and a restore;
                 prints ``FIGURE bits_per_cycle`` and ``FIGURE verdict_latency_cycles``
frames           Frame lengths other than 4 + 360N, shortened codewords at every jump
                 phase, length writes while locked, refused lengths, CHECK_LIMIT
                 lowered at the last word of each shortened codeword
hunt             Locking in every offset group, false patterns, presync failure
lockloss         Loss by missed patterns, REHUNT in mid-codeword, a silent line,
                 single invalid words in a codeword and in the PSBd
restore          Restores from an empty, a part-filled and a full store, during a
                 release, run lengths 0 and 1
losshold         LOSS_HOLD 1 and 0 at a REHUNT and at missed patterns with releases
                 under way, the run count ended by a loss, and the late release
                 against the earliest next lock at L = 364
regs             Every register, refused values, snapshot readback, backpressure
reset_wclk       ``wrst_n`` alone swept over the cycles of transfers, at minimum length
reset_fclk       ``frst_n`` alone, likewise
reset_both       Both resets, from a random start and with skewed edges
reset_traffic    ``wrst_n`` in mid-traffic, then relock and the first access after
===============  ==================================================================

Unit testbenches under tests/unit cover the hunter at 16, 32 and 48
offsets, the checker against the main and the second LDPC table (every
jump phase of a shortened codeword, failing counts at, above and below the
limit, cuts while a block waits), the memory units and the configuration
path. ``make unit-tests`` runs all four in CI at the design's own
parameters, and ``make unit-tests-full`` adds the hunter at 32 and 48 in
``make signoff``. Each is seen to fail on a mutant of its unit
(tests/cases/unit_mutants, ``make unit-mutant-cases``). The configuration
testbench drives a snapshot store from the registers and places a loss of
lock in the execute cycle of a LOSS_HOLD write and in the cycle after it.
The memory testbench places a loss a cycle before, in and a cycle after
the cycle of a run trigger.

The input capture is compared cycle for cycle with release 2.0's
(``make rx-compare``, tests/unit/run_rx_compare.sh): both modules run side
by side from reset on drawn words, with WEAK_LEVEL often set at and one
above the level of the word just taken, and every output is compared in
every cycle, 4,000,000 cycles by default (``RX_CYCLES``, ``SEED``). The
configuration testbench checks ``weak_offset`` against WEAK_LEVEL in every
cycle after reset.

``make hunter-diff`` runs the hunter beside release 2.0's hunter, taken
from the release commit, from reset on random legal input: planted sync
patterns at every offset, errored patterns, invalid words, weak levels,
REHUNT pulses, resets and new settings every 20,000 cycles. Every output
is compared in every cycle, for 2,000,000 cycles of each of two seeds at
16, 32 and 48 offsets, and the run fails unless each group found a
pattern and a lock, a loss and a REHUNT took place.
``make hunter-equivalence`` proves the same pair equal from reset at 16
offsets, with the registers that no reset sets starting alike in both.

A unit that is reworked for timing must keep release 2.0's behaviour at
its ports in every cycle. ``make unit-equivalence`` proves the syndrome
checker and the tap engine sequentially equivalent to their sources at
release 2.0 (commit 95365ad), from a reset held for two cycles with
``test_mode`` at 0, with registers free so that a copied register needs no
partner (tests/equivalence). With ``UNIT_EQUIVALENCE_EDIT`` naming a sed
script, a spoiled copy is checked instead, and the check must fail. The
syndrome checker's unit mutant case gives a counterexample in about three
minutes.

The project's own checks cover what sign-off does not measure, each on a
stage's netlist or DEF (``make own-checks CHECK_STAGE=...``): a scan shift
simulation that flushes a pattern through all 16 chains, a four-state
simulation in which no control output is X after both resets, the
utilization, the hold-buffer share of cell area, the SLVT share, and the
verdict latency of the RTL and the netlist on the workload and the hunt
run, which locks at offset 0 first. Each fails on a
spoiled input under tests/cases (``make own-check-cases``).

The sign-off's default draw on release 3.0's RTL catches 30 of 30 and 19
of 20 control mutants, as on release 2.0's; the survivor is control mutant 109, a stuck bank
compare in the hold buffer's end-of-codeword logic, which only changes
lines that are overwritten before any release reads them. The draws with
``--seed 2`` and ``--seed 3`` catch 27 and 26 of 30. Every survivor of
those draws that no case at the ports can show has a row in
signoff/pending with its reason (runs/mutants_r13.rst and
runs/mutants_r14.rst): clock-gate
enables and test enables, which change only power or scan at the ports
(the memory unit testbench's ``gates`` run checks all 32 gated clocks of
the hold buffer and snapshot store against their enables and
``test_mode``), and conditions that only reset's first cycle or a bank
number that never occurs can reach. The frames run lowers CHECK_LIMIT at
the last input word of each shortened codeword, which stays clean for every
landing, and the testbench lands some of these writes before the verdict
reads the held limit, so the mutant that loads the limits after the last
word (``--seed 3``, mutant 107) fails the run and has no row. A WEAK_CFG
write of the same kind always lands after the weak limit is read, so none
is made.

RTL freeze
----------

The RTL is frozen at commit 539b7df. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message, and the outline above stays as it is. Release 1.1 changed the RTL
twice, both for the power report of run e1 ("Power"): a clock gate for each
macro (af409b3) and gates on the hold buffer's write and read data
(5dfcd8f). Neither changes what is seen at the ports; the testbench is the
one of release 1.0, and the memory unit testbench checks every gated clock
against its enable.

Release 1.3 changed the specification: RESTORE_CFG gained LOSS_HOLD (bit
14), which keeps the working taps and the releases under way at a loss of
lock, and ID reads 0x46530002 ("Snapshot store and restores"). Release 1.2
had been taped out, so release 1.3 was a metal-only change on its layout,
with the RTL and test changes as a patch applied to a copy. Release 1.3 is
rebuilt from its own commit.

Release 2.0 is an all-layer revision, and its RTL is frozen at commit
49125ec. It takes release 1.3's function into the RTL and the testbench,
and recovers area in the syndrome checker, whose four rotators and
parallel count made the block 72,791 instances against the planned 50,000
("Size"). The reason is that size report (run m1). The checker keeps its
cycles, so the model and every case are unchanged. The outline was then
derived once more from this netlist ("Floorplan").

Release 3.0 is the faster speed grade, and its RTL is frozen at commit
a470080. The reason is the timing of release 2.0 at 876.8 ps (runs f1 and
f2, "Faster grade"). Three units changed, each with release 2.0's cycles at
every port, so the model, the cases and the locked testbench are unchanged:

- The input capture registers sums of three lanes at the pins, and the
  compare with WEAK_LEVEL is a term of the sum, with 512 − WEAK_LEVEL held
  in ``cfg_regs`` ("Input capture").
- The hunter's slices of eight span symbols each select their group from
  a copy of the group register ("Offset groups").
- The syndrome checker's upper 64 checks of a slice take their count
  select from a second copy of it.

The hunter is proved equal to release 2.0's from reset
(``make hunter-equivalence``) and compared in simulation at 16, 32 and 48
offsets (``make hunter-diff``). The syndrome checker and the tap engine
are proved equal to release 2.0's (``make unit-equivalence``). The input
capture is compared with release 2.0's in simulation only
(``make rx-compare``), since its proof did not finish within 900 s. The
outline is release 2.0's.

Open items
----------

- The LDPC base matrix is a stand-in of the standard's shape, not the
  standard's shifts.
- The sync pattern value is a stand-in for the 50G-PON PSync.
