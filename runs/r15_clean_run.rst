r15: clean clone, from the clock tree to sign-off with the fixed eco stage
=========================================================================

Run r15 is ``make signoff`` in the clean clone of r13, brought to commit 7ccce96. The port-register search (commit 6f88dc2) is an input of the clock-tree stage, so make rebuilt the clock tree, global and detailed routing, and every later stage. Synthesis, floorplan, scan, power grid and placement had unchanged inputs and stayed as r13 built them. The clock tree and both routing stages ran at commit 6f88dc2, whose files for those stages equal those of 7ccce96.

The tree now also aligns the first flop of each scan chain on ``clk`` and the core reset synchronizer. That took 118 clock delay buffers (85 early clock nets in the first round), and every port register sat within 16.0 ps of the mean arrival of 509.4 ps on placement estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow or violations
     - note
   * - clock tree
     - +84.4
     - +3.3
     - 
     - placement estimates, SS and FF
   * - global route
     - +32.9
     - -81.7
     - 0 overflow
     - hold is left to the eco stage
   * - detailed route
     - 
     - 
     - 16,405, 1,655, 789, 9, 1, 1, 0
     - 2 h 18 min on 12 threads, peak 37.7 GB, 726,966 um of wire
   * - eco repair
     - 
     - 
     - 0 overflow on the changed nets
     - 17 clock delay buffers, 512 port registers moved up one level, 16 slew repairs, 1,294 hold cells; 1,327 new or resized cells on 2,743 nets

The eco stage, extracted in its own session as run r14 called for, held the port registers within 34.8 ps of the mean at SS, 32.4 ps at TT and 31.4 ps at FF (the flow's own measure on the extracted wires). Its detailed route read 21,436 guides, assigned tracks for 17,233 wires, and counted 0 violations at 20% and 1,268 at 30% of its first pass, where the r13 and r14 attempts had counted over a million.

The first pass ended after 49 minutes with 3,810 violations, most of them shorts and spacing on M2 to M6 between the new routes and the wires kept in place:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      173    592      0     76      0    130      0     59      0     66      0      5
   Short                0    379     19    283      4    260     21     72      4    210      0      0
   eolKeepOut           0    276      0    171      0    213      0     53      0     75      0      0

In its first three passes the router reroutes only the changed nets, and each pass visits the whole die, so the eco route costs about as much time as the route stage's own detailed route. From the fourth pass it may move any wire next to a violation.

The second pass counted 789 violations after another 50 minutes. The third stopped the router 13 minutes in, at 753 violations, on a pin of a net that the stage had not changed (a scan-enable net driven by a BUFx24):

.. code-block:: text

   [ERROR DRT-1231] Pin u_engine.u_rotation_imaginary.g_iteration\[4\].stage_y\[13\]$_DFF_P_/SE does not have access point
   make: *** [Makefile:114: build/tomball_snd/eco/route.odb] Error 1

A check of the repair database in a separate session (``pin_access``, then every pin of a standard cell on a signal net) found a preferred access point on every pin, this one included, so a check ahead of the route would not have caught it. The stop leaves no routed eco database. Finish, GDS, hand-off and sign-off of r15 did not run, and sign-off's figures stay those of r13.

Next: destroy the wires of that net too and route again from ``eco/repair.odb``, as for any net that the router stops on. Each attempt costs about two hours on this block, since the router's first three passes visit the whole die.
