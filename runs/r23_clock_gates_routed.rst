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

The session ended while the eco stage ran, so r23 has no eco route, GDS or sign-off yet. Make resumes it from the stage that last finished.
