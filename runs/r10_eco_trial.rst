r10: eco stage on the routed database (not finished)
=====================================================

``flow/eco.tcl`` on the detailed-route database of r08, 12 threads.

The first attempt (commit e74a0a0's script) repaired on the extraction held in memory and found 3,319 hold endpoints at FF, exactly the count of a trial on an unrouted copy, where nothing was extracted. Repair was not seeing the routed wires, so that run was stopped before it changed anything. The script now writes the extraction as a SPEF and reads it back for each corner (commit 8a25be2):

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 816 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -66.202 | -16025.252 | u_feedthrough.stage1_data[335]$_DFF_P_/SI
       final |       0 |    2608 |            0 |    +0.7% |  10.006 |   0.000 | u_feedthrough.stage1_data[343]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2608 hold buffers.
   eco: 2608 new or resized cells on 5142 nets

The 816 endpoints include the 10 ps margin; sign-off counted 298 misses at FF on the same database. Legalization moved only the new cells (at most 19.4 um). The incremental global route that follows ran on one thread for 45 minutes without finishing, while many nets reported that their routing could not be restored from the guides (GRT-0304), and the run was stopped there. No eco database, and so no sign-off run after it, exists yet.

Next: route the changed nets without the incremental global route (global route of the whole database from its existing wires, or a detailed route that keeps the untouched wires), then finish, GDS, hand-off and sign-off.
