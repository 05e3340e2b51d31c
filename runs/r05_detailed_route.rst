r05: detailed routing of the first database (stopped)
======================================================

The r04 global-route database through ``flow/route.tcl`` on 8 threads (the first tree, before port alignment). The run was started under a wall-clock limit of 10,000 s, which ended it at the start of the fourth iteration, so no routed database was written.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21224.
   [INFO DRT-0267] cpu time = 06:24:14, elapsed time = 00:49:53, memory = 30836.00 (MB), peak = 33079.73 (MB)
   [INFO DRT-0199]   Number of violations = 2668.
   [INFO DRT-0267] cpu time = 07:46:43, elapsed time = 01:00:14, memory = 32728.53 (MB), peak = 35261.17 (MB)
   [INFO DRT-0199]   Number of violations = 1721.
   [INFO DRT-0267] cpu time = 05:35:35, elapsed time = 00:43:41, memory = 32437.18 (MB), peak = 35261.17 (MB)

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0     58      0     23      0     17      0      1
   EOL                  0     54     33      0     25      0      2      0      0      0
   Metal Spacing      130     31    347      0     52      0     11      0      2      0
   Recheck              3    127    119      0     23      0      2      0      0      0
   Short                0     61     79      0     15      0      2      1      1      0
   eolKeepOut           0    258    114      0    121      0      6      0      3      0
   Total wire length = 720883 um, vias 1003593

Each of the first three iterations took 44 to 60 minutes and about 33 GB, and the violations fell from 21,224 to 2,668 and then only to 1,721. What remains sits on M2 to M4 (end-of-line keep-out, metal spacing, shorts), with 130 spacing markers on M1, which carries no signal route and so points at pin access. The markers were not located, because no database was written. The 18,000 hold buffers of r03 add about a fifth to the cells that M2 and M3 must reach. The route was converging, but slowly, and a whole run would have taken over four hours.

What follows from it:

* Detailed routing runs with no wall-clock limit of its own, on all free cores, and before anything else in a session.
* The hold buffers are the first thing to cut: a tree that balances the gated branches against the free registers (r03) would remove most of them and the crowding they cause.
* The markers, the M1 ones first, should be read on a routed database before the next attempt.

Not run: the finish stage, the GDS, the hand-off views and the whole sign-off run.
