r26: the fixes of run r25 at global route
=========================================

Run r26 is ``make global_route`` in a fresh clone with an empty build folder (8 threads), started at commit a335e3f and brought to commit 4ca7f5b before its clock-tree stage began. It carries the fixes that run r25 called for: slew repaired again after the hold cells are legal (93d9ff2), input registers held 5 to 25 ps ahead of the mean (c404742), BUFx4 port-register delay buffers (625d0af) and a setup margin on the global-route hold repair (4ca7f5b). It stopped at global route, as asked. Synthesis to global route took 1 h 1 min.

.. list-table:: Global route of r25 and r26 (ps, global-route parasitics)
   :header-rows: 1

   * - figure
     - r25
     - r26
   * - setup at SS, clk
     - -4.5 (2 endpoints)
     - -23.5 (13 endpoints, ``ft_in_data[94]``)
   * - register-file read at SS
     - +30.7
     - +60.3
   * - hold
     - +2.7
     - -1.5 (one endpoint)
   * - pins over the slew limit
     - 24
     - 1
   * - input registers from the mean at SS
     - -40.9 to +8.1
     - -53.3 to +1.8
   * - hold cells after the stage
     - 19,132
     - 19,391 (4,710 input, 10,227 scan, 783 SRAM, 3,681 register)
   * - utilization, overflow
     - 57.5%, none
     - 57.6%, none

The slew repair and the setup margin on hold repair did what they were for. The register-file read regained 30 ps, and one pin is left over the slew limit where r25 had 24.

The narrower window for the input registers did not hold. At the clock-tree stage the alignment alternated between two states in its last rounds and ended with input registers from -37.4 to +5.3 ps at SS, outside the window on both sides:

.. code-block:: text

   round 6: mean 506.5 ps, 9 early clock nets, 19 late registers
   round 7: mean 506.7 ps, 2 early clock nets, 103 late registers

A delay buffer delays every early register of its net by the same step, and its count is set by the register nearest the window, so its neighbours overshoot and are moved up a level in the next round. The global route then put them at -53.3 ps, beyond the 50 ps window. The feedthrough inputs miss setup by up to 23.5 ps here, behind chains of hold cells. The global route's parasitics have read 20 to 45 ps worse than extraction in earlier runs, so this miss is not yet a measured one. The scan class is unchanged, because the 25 ps hold margin is unchanged.

Not run: detailed route, swaps and sign-off of this database. Next: group the early registers of a net by their shortfall before buffering them, and narrow the hold margin where the global route and extraction agree, judged at global route before the detailed route.
