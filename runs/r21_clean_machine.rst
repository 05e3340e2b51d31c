r21: ``make signoff`` on a new machine, stopped at the route stage's fill
=========================================================================

Run r21 is ``make signoff`` in a fresh clone of commit 47298fe with an empty build folder, on a machine that held no earlier build (8 threads, 12 for the detailed route, 14 sign-off jobs). It is the first run of the synthesis that keeps every register (run r20) past placement. Beside it, ``.ci/run`` passed in a second clone with an empty home folder on 6 threads, in 25 minutes.

Synthesis gave 89,765 cells and 10,694 flops, as in r20. Placement took 16 minutes from the start and matched r20 (setup +133.2 ps at SS, 52.9% utilization).

.. list-table:: Stage reports of r21 (ps at SS on the flow's estimates, hold at FF)
   :header-rows: 1

   * - stage
     - setup clk
     - register-file read, bypass, write
     - hold
     - slew violations
     - utilization
   * - placement
     - +133.2
     - +135.8, +115.7, +359.6
     - +11.4 (ideal clocks)
     - 0
     - 52.9%
   * - clock tree
     - +72.5
     - +60.8, +90.2, +313.1
     - +10.8
     - 17
     - 55.8%
   * - global route
     - -30.4 (15 endpoints)
     - +31.3, +98.7, +247.6
     - -78.6
     - 37
     - 55.9%

The clock tree's leaves ended between 455.4 and 649.1 ps, and the setup miss at global route came from a late clock gate (run r22). Global routing had no overflow, at 24.5% usage.

Detailed route
--------------

The detailed route converged in its seventh pass, with 757,490 um of wire and 980,466 vias. The fill that follows in the same stage then stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16469.
   [INFO DRT-0199]   Number of violations = 1752.
   [INFO DRT-0199]   Number of violations = 933.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 23:07:20, elapsed time = 02:14:18, memory = 31686.49 (MB), peak = 36824.98 (MB)
   [ERROR DPL-0050] No fillers found for SLVTN.

Repair at global route had placed 12 SLVT cells, and the route stage filled with LVT fillers only. The eco route had been given fillers of every flavour in use (run r16), but the route stage had not, because every earlier layout reached it without a speed cell. The stage wrote no database, so the route was lost.

Fix
---

Both routing stages now place fillers through one procedure (``flow/fill.tcl``) that takes the fillers of every flavour in the block, and the route stage writes ``routed_unfilled.odb`` before fill. The procedure placed 135,915 fillers on r21's global-route database, SLVT cells included. Run r23 continues in the same clone from the clock tree, with the clock gates sized (run r22) and this fix.

Not measured: nothing of r21 was extracted or signed off.
