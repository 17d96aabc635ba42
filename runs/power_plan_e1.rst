e1: power plan on release 1.0's layout
======================================

Release 1.0 was rebuilt from commit f9c94e4 (its layout scripts equal
d924abc's) to GDS, and three things were read from it before any RTL
change: the sign-off's power check, the memory clock gates put on its clock
tree, and the kit's gate cells driving a macro clock pin.

Power
-----

``signoff run signoff/fsync.toml --only power`` gave 78.28 mW, the same
as r3. ``make power-plan POWER_RUN=<that run's folder>`` read its
activity and instance power::

    Power by unit (r3 layout), mW (Liberty views only)
      u_hold         30.08
      top            13.83
      u_snap          5.93
      u_synd          4.65
      u_rx            1.36
    Memories (r3 layout): clock edges and accesses per wclk cycle, internal power in mW
      u_hold.g_bank[0].g_slice[0].u_sram.u_macro   edges 1.0000 accesses 0.2219 internal  2.798 gated  0.621
      u_hold.g_bank[1].g_slice[0].u_sram.u_macro   edges 1.0000 accesses 0.1970 internal  2.798 gated  0.551
      u_hold.g_bank[2].g_slice[0].u_sram.u_macro   edges 1.0000 accesses 0.2096 internal  2.798 gated  0.586
      u_snap.u_taps_ram.u_macro                    edges 1.0000 accesses 0.0015 internal  2.789 gated  0.004
      all memories: internal 30.76, clocked only on access 5.28, saving 25.48
    Register groups (r3 layout): load rate per wclk cycle, clock-pin edges per cycle, power in mW
      write data        1152 flip-flops, load rate 0.1233 to 0.1233, ... power 1.446, at most 1.239 ...
      read data         1152 flip-flops, load rate 0.0738 to 0.0986, ... power 1.489, at most 1.275 ...
      memory address      72 flip-flops, load rate 0.1970 to 0.2219, ... power 0.091, at most 0.070 ...
      released word      194 flip-flops, load rate 0.5171 to 0.5171, ... power 0.328, at most 0.140 ...
      bank tags           84 flip-flops, load rate 0.0007 to 0.0007, ... power 0.102, at most 0.102 ...

"top" is the instances outside the units: the clock tree, repair and pin
buffers. The workload is 14,524 wclk cycles. The macros' internal power is
all clock edges (1.345 pJ per edge in their views), so a macro clocked
only on access is charged its access rate times its present internal
power. The register figures are an upper bound, since part of a gated
flip-flop's internal power comes with its loads.

Gates on the tree
-----------------

``make gate-estimate BUILD=<1.0 build>`` opened 1.0's tree stage, replaced
each memory's leaf buffer by an ICGx8DC at the memory's clock pin on the
leaf's input net, with the memory's ``ce_in`` net as enable, and measured
both states with wires estimated from the extraction rules::

    before SS: register mean 300.0 ps, latest sink 320.2 ps, memories 211.3 to 225.3 ps (offsets -88.7 to -74.7 ps)
    before FF: register mean 178.0 ps, latest sink 191.8 ps, memories 126.6 to 137.1 ps (offsets -51.4 to -40.9 ps)
    before FF: worst hold into the memories 23.2 ps
    7 leaf buffers replaced by 11 gates
    after SS: register mean 302.4 ps, latest sink 325.4 ps, memories 208.0 to 230.5 ps (offsets -94.4 to -71.9 ps)
    after FF: register mean 179.6 ps, latest sink 195.0 ps, memories 123.3 to 147.6 ps (offsets -56.3 to -32.0 ps)
    after FF: worst hold into the memories 8.9 ps
            448.1   slack (MET)     (clock gating setup at SS)
            123.7   slack (MET)     (clock gating hold at FF)
    u_hold.g_bank[0].g_slice[0].u_sram.u_macro/clk ^ 18.64:35.75 v 17.07:28.21   (slew FF:SS, ps)

The farthest memory is clocked at 230.5 ps at SS, the latest sink stays
under 350 ps, and hold into the memories stays positive before any hold
repair. S1's spread grows from 14 to 22 ps because the trunk now drives
nine gate clock pins, each at its own memory, instead of five leaf buffers.
The tree stage re-trims the group mean to its plan.

Gate cells
----------

The kit's SS views, with 30 ps at the clock input and 28 fF of load (a
macro clock pin and its wire), give for the rising edge (OpenSTA's delay
calculation of each cell alone):

=============  ==========  =========
Cell           Delay, ps   Slew, ps
=============  ==========  =========
ICGx1          157.7       325.1
ICGx2          90.0        165.2
ICGx4          60.4        86.2
ICGx8DC        36.6        44.8
BUFx8 (1.0)    48.5        49.9
BUFx12 (1.0)   42.4        37.7
=============  ==========  =========

ICGx1 is past the macro view's 227 ps slew table, and ICGx8DC is as fast
as the leaf buffers that it replaces, so it is the memory gate.
