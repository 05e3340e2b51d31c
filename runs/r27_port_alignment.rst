r27: port-register alignment that converges
============================================

Run r27 takes run r26's placement (commit 4ca7f5b, whose synthesis-to-placement inputs are unchanged since) and runs the clock-tree and global-route stages at commit 0286362, 8 threads. It judges the port-register alignment only, so no detailed route follows.

In r26 the alignment oscillated. A delay buffer delayed every early register of a net by one count, set by the register nearest its window, and a late register moved a whole tree level up, so each round overshot on one side or the other. The windows also stood about the mean of the port registers themselves, which each round's buffers moved. Commit 0286362 fixes the windows at the first round's mean, gives each net and count a chain of its own, and moves a late register up only where the arrival at its leaf buffer's input lies in its window. The input window is -15 to 0 ps, so that the 17 ps that routing added in r25 stays inside the 50 ps limit.

.. code-block:: text

   r26  round 6: mean 506.5 ps, 9 early clock nets, 19 late registers
   r26  round 7: mean 506.7 ps, 2 early clock nets, 103 late registers
   r27  round 0: mean 501.7 ps (windows about 501.7 ps), 63 early groups, 3 late registers
   r27  round 1: mean 508.2 ps (windows about 501.7 ps), 1 early groups, 612 late registers
   r27  round 2: mean 508.2 ps (windows about 501.7 ps), 0 early groups, 626 late registers
   r27  port registers: 152 clock delay buffers, 18 registers moved up one tree level

.. list-table:: Clock-tree stage, placement estimates (ps about the port registers' mean)
   :header-rows: 1

   * - figure
     - r26
     - r27
   * - input registers at SS
     - -37.0 to +5.8
     - -14.5 to +21.0
   * - other port registers at SS
     - -8.5 to +16.7
     - -21.4 to +16.3
   * - input registers at FF
     - -26.2 to +11.1
     - -12.1 to +23.0
   * - registers moved up a level
     - 632
     - 18
   * - hold cells (input, scan, SRAM, register)
     - 9,939 (4,073, 2,021, 779, 3,066)
     - 10,799 (5,358, 2,007, 636, 2,798)
   * - setup at SS, clk
     - +71.4
     - +49.8

The alignment now ends after two rounds with every port register within 22 ps of the mean, against 37 in r26. It still misses its own window: the first round's buffers delayed their registers by more than the 20 ps a step that the alignment assumes, so 626 registers end after their window and cannot move up a level without overshooting. The input registers therefore sit about the mean rather than ahead of it, and the input class of hold cells grew by 1,285. Measuring each buffer's delay, in place of the fixed step, is the next change.

The global-route stage had not finished when this record was written. Its hold repair left 20,392 hold cells (5,927 input, 10,228 scan, 640 SRAM, 3,597 register), and its second global route, after the hold cells were legalized, was still in its extra iterations against overflow, past iteration 12. Not run: the rest of that stage, detailed route and sign-off.

Scan hold margin
----------------

A probe on run r25's databases compared hold slack at every scan input (SI) and data input (D) between the global-route parasitics and sign-off's extraction, in functional mode with scan_en free, as the global-route stage times hold. The global-route side carries placement estimates on the hold cells' own nets, since its SPEF was written before hold repair.

.. list-table:: Global-route slack minus extracted slack (ps, run r25)
   :header-rows: 1

   * - endpoints
     - median
     - 95th percentile
     - 99th percentile
     - worst
   * - SI at FF (10,678)
     - +1.0
     - +5.2
     - +12.2
     - +47.8
   * - D at FF (8,904)
     - +3.1
     - +30.0
     - +38.3
     - +87.3
   * - SI at TT (10,678)
     - +1.7
     - +7.1
     - +17.7
     - +63.1

Scan paths agree within about 5 ps for 95% of endpoints, against about ten times that spread on data inputs. Without their hold cells, half the scan paths would keep 18.1 ps at FF once extracted. A margin of about 15 ps on scan inputs would have covered 99% of them and, by an estimate that scales each path's cells by the delay still needed, needed about 2,400 scan hold cells in place of 10,200, leaving some 30 to 40 paths to the swaps on the routed block. The same probe found only 975 of 10,694 SI pins timed for hold with the shift-mode constraints loaded in that session (16,545 unconstrained endpoints), which is not yet explained.
