h1: the hunter's group select at 876.8 ps
=========================================

Release 2.0's routed layout, timed at the faster grade's 876.8 ps, failed
setup on 244 hunter endpoints from ``u_hunt.group_q`` to the scorers'
``part_q`` (−50.5 ps routed, −64.9 ps on its placement). The one-hot group
register selects the window symbols of the current group once for all 16
scorers, so each of its three bits drives 395 multiplexer inputs (79 symbols
of five bits), and the select stands ahead of the partial sums' adder trees.
At placement this took three rebuffer levels (about 75 ps) before the
select gates, and six full-adder levels followed.

Commit e9652f5 gives each slice of eight span symbols its own copy of the
group register (``slice_group_q``, 10 copies of 3 bits). The copies take the
same reset, load and rotation as ``group_q``, so the ports, the cycles and
the state and offset loop (S4) are unchanged. The hunter gains 30
flip-flops. Run h1 built the change and release 2.0's RTL from synthesis at
876.8 ps with four layout threads in one build folder. The spares stage is
placed before timing repair. The placed stage is repaired to about +20 ps,
so there the gain shows as repair that the hunter no longer needs.

==================================  ================  ================
Figure                              Release 2.0 RTL   Group copies
==================================  ================  ================
group_q to part_q, synthesis        +7.9 ps           +45.1 ps
Window to part_q, synthesis         +71.4 ps          +49.9 ps
part_q under 60 ps, synthesis       127               3
group_q to part_q, spares stage     +3.1 ps           +39.8 ps
Window to part_q, spares stage      −8.3 ps           +37.7 ps
part_q under 40 ps, spares stage    111               1
group_q to part_q, placed           +23.0 ps          +22.2 ps
Hunter failing endpoints, placed    0                 0
Hunter cells, synthesis             9,207             9,550
Hunter area, synthesis, um2         1,355.6           1,383.3
Hunter area, placed, um2            1,433.1           1,463.9
Cell area, placed, um2              7,889.7           7,926.8
Latest wclk sink at SS, tree stage  353.4 ps (FAIL)   320.8 ps
==================================  ================  ================

On the change's routed layout (flow extraction, propagated clocks) no
setup endpoint fails: the worst slack is +10.4 ps, the worst into
``part_q`` +23.4 ps (window) and +23.6 ps (``slice_group_q``), and 9
``part_q`` endpoints are under 40 ps. Its cell area is 8,333.2 um2 and its
utilization 53.55%, inside 54%. The worst placed slack (+10.3 ps) is on
``rx_soft`` to ``u_rx.part_q``, outside the hunter.

Release 2.0's RTL in the same build stopped at the tree stage, whose
latest wclk sink landed at 353.4 ps, over the limit of 350 ps, so no routed
figures of it exist in this run, and release 2.0's routed figures at
876.8 ps remain those of r13's layout.

The function was checked on the RTL: ``make hunter-equivalence`` proves
the hunter equal to release 2.0's from reset, ``make hunter-diff`` compares
every output in 12,000,000 cycles, and the unit testbenches (short and full
hunter forms), their mutant cases and the sign-off's bench in both
configurations pass. Sign-off itself was not run on h1.
