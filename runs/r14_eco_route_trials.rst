r14: detailed route of the eco stage on the routed database of r13
=================================================================

Run r13's eco stage repaired the routed database but its detailed route did not converge, and the run was stopped with 1,070,864 violations counted 30% into the first pass. These trials ran the eco stage on r13's detailed-route database in a scratch folder (12 threads for the detailed router) to find the cause. The clean run's detailed route (r15) had the memory for the rest of the time, so the fixed stage is first routed there.

The first guess was the guides. The route stage's guides stay in the database, so in r13 the router read 936,732 guides and assigned tracks for every net. With the guides of every routed net cleared, only the 1,906 changed nets kept guides (17,494 guides, 14,054 wires in track assignment against 749,207), but the first pass still counted 1,070,373 violations at 30%. Run to its end with ``-droute_end_iter 0``, the pass took 43 minutes and 38 GB, and the router then stopped in its connectivity check:

.. code-block:: text

   Completing 100% with 2708313 violations.
   Error2: bp.y() >= ep.y()( 83349 160497 ) ( 83349 160497 )
   ... 1 pin not visited #guides = ... u_store.write_word\[2\]\[208\] ...
   Error: checkConnectivity break, net fb_tlast

The nets with unvisited pins were nets that the stage had not touched, so the router had misread wires that were correct in r13's sign-off (LVS passed). The eco stage had extracted the database in the same session. A DEF written from r13's database before and after ``extract_parasitics`` shows that extraction stores every wire in a new order:

.. list-table::
   :header-rows: 1

   * - database
     - ROUTED and NEW records in the DEF
   * - r13 route stage, as the router wrote it
     - 1,895,933
   * - the same after ``extract_parasitics``
     - 294,635
   * - eco repair with extraction in its own session
     - 1,871,678

A control run read r13's route-stage DEF (wires in the router's own order, fillers in place, no change) into a fresh session: the first pass counted 0 violations at 10% and 20% and 336 at 30%, where it was stopped. The fix (commit 970acb9) moves extraction to ``flow/extract.tcl``, a session of its own that writes the SPEF, and the eco stage reads only the SPEF, so the database that it edits keeps the router's wire order. The repair is now a step of its own (``eco/repair.odb``), so a new attempt at the detailed route restarts from it.

On r13's database the repair, with the scan input registers now among the port registers, gave:

.. code-block:: text

   port registers: 30 clock delay buffers, 718 registers moved up one tree level
   port registers at SS: at most 37.0 ps from the mean of 509.4 ps
   port registers at TT: at most 34.0 ps from the mean of 384.8 ps
   port registers at FF: at most 35.7 ps from the mean of 315.1 ps
   [INFO RSZ-0034] Found 19 slew violations.
   [INFO RSZ-0032] Inserted 858 hold buffers.
   eco: 905 new or resized cells on 1906 nets

Not run here: the detailed route of the fixed stage, which runs first in r15 on that run's own database.

In r15 the fixed stage's detailed route counted 1,268 violations at 30% of its first pass, on that run's own database with 2,743 changed nets.
