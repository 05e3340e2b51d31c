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

These figures are the eco stage's own timing, on the route's SPEF with placement estimates for the nets it creates.

Eco route and sign-off
----------------------

The eco route was stopped with its session and started again by make from the eco repair, which it had not replaced. It converged in its seventh pass, in 2 h 46 min at a peak of 37.3 GB, to 746,679 um of wire and 964,985 vias, and placed 136,585 fillers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16525.
   [INFO DRT-0199]   Number of violations = 1707.
   [INFO DRT-0199]   Number of violations = 1057.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The sign-off ran every group on 14 jobs in 34 minutes:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 368 s
           fail pending/registers: nothing fails under the pending row tomball_snd:rtl:registers: remove the row
   OPEN  electrical   11 of 13 items passed, 400 s
           fail slew/func/SS: 4 pins over; worst place8942/A 0.3389 ns (at most 0.32), place8138/A 0.3301 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 407 s
           fail setup/func/SS: -0.0053 ns (at least 0), ft_in_data[402] to u_feedthrough.stage1_data[402]$_DFF_P_/D; 3 of 22929 endpoints miss, by 0.006798 ns in all
   FAIL  record       14 of 16 items passed, 0 s
           fail setup_slack_ns: -0.0053, recorded as -0.11231 (within 0.02)
           fail wire_length_um: 7.4668e+05, recorded as 7.2744e+05 (within 1.45e+04)
   SIGNOFF FAIL tomball_snd (not signed off): 25 passed; failed: rtl, record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels

The RTL-to-netlist register check passed on this layout of the synthesis that keeps every register, so only its pending row failed. The record failed on r19's figures, and ``signoff run --only slack,routing --record`` then wrote r23's. The project's own checks all passed: 16 chains of 10,694 flops shift, no control output is unknown after reset, 513 feedthrough bits pass two registers each, and 25 of 103,543 cells are SLVT.

The three setup misses are feedthrough inputs, each behind a chain of ten or eleven hold cells (258 ps on ``ft_in_data[402]``). Sign-off counts the input budget from a mean clock arrival of 528.4 ps. The eco stage and the finish stage read the constraints before the wires, which put that mean at 514.3 ps, so the finish stage's report read +8.9 ps on the same path, with the same cell delays. Each of the four slew pins is the far end of a wire of 35 to 45 fF, up to 150 um long, from a placement buffer. Hold at FF through the failing inputs was 69 ps, so the chains had room.

.. list-table:: Sign-off at SS, r19 against r23
   :header-rows: 1

   * - figure
     - r19
     - r23
   * - setup WNS, endpoints missing
     - -112.3 ps, 90
     - -5.3 ps, 3
   * - hold WNS (FF)
     - +7.0 ps
     - +7.3 ps
   * - pins over the slew limit at SS, TT, FF
     - 13, 2, 1
     - 4, 0, 0
   * - register-file read, bypass, write (setup)
     - +74.9, +60.9, +203.6 ps
     - +81.6, +88.9, +203.5 ps
   * - port registers from the mean (SS, FF)
     - 39.1, 33.9 ps
     - 35.0, 45.7 ps
   * - RTL-to-netlist registers
     - 2,327 differ
     - pass

The swap stage that followed this run (run r24) takes the last misses to SLVT cells of the same footprint.

