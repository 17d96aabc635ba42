m1, c16 and c32: cells by unit and the sizing parameter
=========================================================

Release 1.3 places 72,791 instances, the sign-off's count, against the
requirements' "about 50,000". Run m1 counted the cells of release 1.3's
synthesized and final netlists by unit (``make unit-cells``, on the
netlists of run r11): the syndrome checker held 36,581 synthesized cells
against the 11,000 estimated, half of the block, and no other unit was far
over its estimate without a reason. The table is in the specification,
"Size".

Attempt 1: the syndrome checker
-------------------------------

The checker had four 256-bit barrel rotators, one for each slot of a
column block, each used once in the five or six cycles that a block takes
to fill, and it counted all 2,432 evaluable checks in one parallel count
after the codeword's last word. Commit 949b36d replaces them with one
rotator that takes a block's slots one a cycle, from a queue of two
blocks, and counts each row block in the cycles after its last column,
one 128-bit slice a cycle, so that only the row that the last block closes
is counted at the end. Rows are clocked only when a slot adds to them.
The verdict keeps its cycles, so the model and the cases are unchanged,
and the locked bench passes on them (latency 8 on the workload, 9 at
offset 0).

Counts
------

Synthesis at the slow corner, and the tree stage of a build of its own
(placement, spares, the clock tree and hold repair), with an outline
derived by ``make outline`` from each netlist, at four threads. The
instance count is the sign-off's (no taps or end caps), and taps and end
caps are given apart:

==============  ===========  ============  ==================  ===========================
SCORED_OFFSETS  Run          Synthesized   After the tree      Taps and end caps
==============  ===========  ============  ==================  ===========================
16              c16          43,594        49,909              5,416
32              c32          49,490        57,083              5,533
48              synthesis    55,276        not placed
==============  ===========  ============  ==================  ===========================

At 16 the count after the tree is 0.2% under 50,000, and at 32 it is 14%
over, so ``SCORED_OFFSETS`` stays 16, the case generator's scenarios stay
as they are, and no case changes. At 16 the tree stage of c16 gave
+15.1 ps of setup and +6.8 ps of hold in the layout tool, 714 hold
buffers (0.69% of cell area) and a latest sink of 332.1 ps at SS.

By unit after the tree (c16), in cells:

======================  ============  ======================  ============
Unit                    c16           Layout addition         c16
======================  ============  ======================  ============
Input capture           1,453         Clock tree              468
Hunter                  8,843         Hold repair             716
Shifter                 1,706         Setup and slew repair   3,851
Syndrome checker        15,725        Port buffers            751
Hold buffer             5,706         Scan enable tree        257
Tap engine              4,737         Spare cells             738
Snapshot store          1,351         test_mode buffers       8
Configuration           3,571
Top and wrappers        28
======================  ============  ======================  ============

Not run on c16 and c32: routing and any sign-off check. Their builds
were scratch builds of the commit with the outline set by hand, and are
not kept.
