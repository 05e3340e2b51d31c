r29: input registers further ahead
==================================

Run r29 takes run r28's placement (commit 1d163be) and runs the clock-tree and global-route stages again with the input-register window moved from -15 to 0 ps to -30 to -10 ps about the mean, 3 threads, beside r28's detailed route. It judges the window only, so no detailed route follows. The flow takes this window from the commit that adds this record.

In r28 the feedthrough inputs missed setup at SS by up to 65 ps at global route. They carry up to ten hold cells for their hold check at FF, and a hold cell gives about 2.5 ps at SS for each ps at FF, so every ps by which an input register is clocked late costs more than a ps of setup. The alignment had left 170 input registers after the window's end, up to 22 ps after the mean.

.. code-block:: text

   round 0: mean 502.6 ps (windows about 502.6 ps), 67 early groups, 3 late registers
   round 3: mean 506.3 ps (windows about 502.6 ps), 0 early groups, 129 late registers
   port registers: 86 clock delay buffers, 3 registers moved up one tree level
   clk                    15.7          0.0        0  fb_tready -> u_feedback.fb_tlast$_SDFFE_PN0P_/D
   hold: worst -15.1 ps, total -54.2 ps

.. list-table:: Clock-tree and global-route stages, r28 against r29 (ps, the flow's own reports)
   :header-rows: 1

   * - figure
     - r28 (-15 to 0)
     - r29 (-30 to -10)
   * - input registers at SS, clock tree
     - -18.9 to +9.9
     - -33.2 to -6.2
   * - input registers at SS, global route
     - -19.6 to +22.2
     - -34.8 to -3.3
   * - input registers at FF, global route
     - -14.0 to +31.8
     - -19.2 to +14.3
   * - other port registers at SS, global route
     - -32.5 to +19.9
     - -21.2 to +22.4
   * - hold cells on input paths, clock tree and global route
     - 4,669 and 5,290
     - 3,858 and 4,498
   * - all hold cells, global route
     - 12,251
     - 11,603
   * - setup at SS, global route (clk)
     - -48.7, 23 endpoints failing
     - +15.7, none failing
   * - register-file read at SS, global route
     - +54.5
     - +8.6
   * - hold, global route
     - -7.8
     - -15.1
   * - overflow
     - 0
     - 0

The window takes the input class of hold cells down by about 800 and clears setup at global route. The input registers end up to 34.8 ps ahead at SS, inside the 50 ps limit, with 15 ps left for what extraction moves. The register-file read lost 46 ps on a path that the window does not touch, from the different placement of hold cells and the different routes. Not run: detailed route and sign-off with this window.
