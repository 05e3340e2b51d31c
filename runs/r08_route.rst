r08: global and detailed routing of the balanced tree
======================================================

Global routing of the r07 tree at commit e74a0a0, on M2 to M7 with half of M2, 40% of M3 and a quarter of M4 to M7 held back, then setup repair with global-route parasitics.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              642393        268564           41.81%             0 /  0 /  0
   M3             1000235        335582           33.55%             0 /  0 /  0
   M4              996216        260714           26.17%             0 /  0 /  0
   M5             1102323        159897           14.51%             0 /  0 /  0
   M6              888438        228349           25.70%             0 /  0 /  0
   M7              842084         34528            4.10%             0 /  0 /  0
   Total          5471689       1287634           23.53%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 913549 um

   clk                    57.3          0.0        0  u_engine.u_sequencer.write_addr[1] -> u_engine.u_regfile.entry_data[664]
   regfile_bypass         65.7          0.0        0
   regfile_read           82.3          0.0        0
   regfile_write         203.2          0.0        0
   hold: worst -88.4 ps, total -21243.9 ps

Hold repair at this stage was tried first, with the flow as it stood at commit e7ff155: it found 1,748 endpoints (worst -88.1 ps on ``u_feedthrough.stage1_data[170]``, an input port register) and inserted 1,246 buffers, but every buffer rerouted its nets incrementally on one thread, and the step took 75 minutes. That run was stopped before its database was written. Hold is now repaired in the eco stage, on the routed database with extracted wires.

The logic checks of sign-off were run on the global-route database, linked in place of the final one (``signoff run --only size,structure,crossings,equiv,gatesim``):

.. code-block:: text

   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  crossings    7 of 7 items passed, 120 s
   PASS  gatesim      20 of 20 items passed, 681 s
   figures: synth_cells=88809

Detailed routing of that database (``flow/route.tcl`` at commit e74a0a0, 12 threads) finished with no violation in seven iterations and 2 h 15 min, peak 37.6 GB:

.. code-block:: text

   iteration      violations   elapsed
   0                  16,276   37:40
   1                   1,662   52:16
   2                     906   27:12
   3                      15   14:17
   4                       1    1:59
   5                       1    0:08
   6 (stubborn)            0    1:10
   [INFO DRT-0267] cpu time = 24:33:01, elapsed time = 02:14:48, memory = 32657.56 (MB), peak = 37570.82 (MB)
   [INFO DPL-0001] Placed 137339 filler instances.

Against the first detailed route (r05: 21,224, 2,668 and 1,721 violations after 44 to 60 minutes an iteration on 8 threads), the sparser M5 and M6 straps, the capacity held back on M2 and M3, 8,000 fewer hold buffers and four more threads cut the first iteration's violations by a quarter and let the route converge. The violations of iteration 0 lay mostly on M2 (end-of-line keep-out and rechecks at pin access), as before.
