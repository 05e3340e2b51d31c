r16: the eco stage routes the whole block again
===============================================

In run r15 the eco route kept every unchanged wire and stopped in its third pass on a pin of an unchanged net (DRT-1231). Each of those passes had visited the whole die, so keeping the wires saved no time. Commit 12daaea changed the eco stage instead: the repair keeps the route stage's guides on every net, and the eco route removes every signal wire and routes the block again from the guides, as the route stage does. A check ahead of the router stops it if any net with two or more pins has no guide; on r15's repair database, whose unchanged nets had dropped their guides, it stopped with 103,687 such nets.

Run r16 is ``make signoff`` in the clean clone at commit 12daaea. Only the eco stage's inputs had changed, so make started from the eco repair, which gave the figures of r15 again (17 clock delay buffers, port registers within 34.8 ps at SS, 12 buffers on 16 slew nets, 1,294 hold cells, 1,327 new or resized cells on 2,743 nets, no overflow).

.. list-table:: Detailed route of the eco stage, 12 threads
   :header-rows: 1

   * - pass
     - violations after it
     - r15's route stage
   * - 1
     - 16,204 (44 min)
     - 16,405
   * - 2
     - 1,700 (66 min, beside the trials of r17 and r18)
     - 1,655
   * - 3
     - 925
     - 789
   * - 6
     - 2
     - 1
   * - last
     - 0 (2 h 46 min in all, peak 37.9 GB)
     - 0 (2 h 18 min)

The route converged, but the stage stopped right after it, in filler placement:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.
   Error: eco_route.tcl, 31 DPL-0050

The eco stage's slew repair had taken 12 buffers of the speed flavour (``wire23852`` to ``wire23863``, BUFx2 and BUFx3 in SLVT), and the filler placer fills each gap with cells of its neighbours' implant. The route stage's fill had only LVT cells to serve. The script wrote no database before fill, so the route was lost.

Commit 3f1fea3 writes the routed database ahead of fill and places fillers of every flavour that the block contains. A filler placement with both flavours on the repair database placed 137,062 fillers and passed ``check_placement``. The eco route then ran again from the same repair database (run r19).
