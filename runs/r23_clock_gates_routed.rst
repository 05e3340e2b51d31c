r23: the sized clock gates through the route stage
==================================================

Run r23 is ``make signoff`` at commit d0aa2ca in r21's clone, whose stages up to placement had unchanged inputs and stayed as r21 built them. Make rebuilt the clock tree (8 threads), global route, and the route stage (12 threads). The clock tree's netlist and the global-route report are identical to those of run r22, which ran the same scripts on 3 threads.

The route stage converged in its seventh pass, and its fill now placed fillers of both flavours:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16478.
   [INFO DRT-0199]   Number of violations = 1753.
   [INFO DRT-0199]   Number of violations = 887.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 27:51:02, elapsed time = 02:38:26, memory = 29834.70 (MB), peak = 36871.59 (MB)
   [INFO DPL-0001] Placed 136606 filler instances.

The route has 750,202 um of wire and 962,964 vias, against 757,490 um and 980,466 vias in r21.

Eco stage
---------

The eco stage read the route's extracted wires at SS, TT and FF. It moved 369 port registers up one tree level and added 4 clock delay buffers, which left every port register within 33.5 ps of the mean arrival at SS (32.1 at TT, 37.7 at FF). It then removed 150 buffers without a load and repaired 32 slew violations with 30 buffers. Setup needed no repair at a margin of 10 ps. Hold missed at 554 endpoints, by 22.7 ps at worst, and 110 hold buffers brought it to +10.0 ps:

.. code-block:: text

   port registers at SS: at most 33.5 ps from the mean of 492.9 ps
   port registers at TT: at most 32.1 ps from the mean of 371.9 ps
   port registers at FF: at most 37.7 ps from the mean of 304.1 ps
   eco: 150 buffers without a load removed
   [INFO RSZ-0038] Inserted 30 buffers in 32 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 554 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -22.677 | -2758.832 | u_feedthrough.stage1_data[150]$_DFF_P_/D
       final |       0 |     110 |            0 |    +0.2% |  10.017 |   0.000 | u_feedthrough.stage1_data[19]$_DFF_P_/D
   eco: 574 new or resized cells on 1227 nets

.. list-table:: The eco stage's repair, r13 (r19's layout) against r23
   :header-rows: 1

   * - figure
     - r13
     - r23
   * - hold endpoints missing on extracted wires, worst
     - 887, -66.3 ps
     - 554, -22.7 ps
   * - hold cells added
     - 852
     - 110
   * - new or resized cells, nets changed
     - 871, 1,851
     - 574, 1,227

These figures are the eco stage's own timing, on the route's SPEF with placement estimates for the nets it creates. The eco route started and was still running when the session ended, so r23 has no GDS or sign-off yet. Make resumes it from the eco route, the last stage that had not finished.
