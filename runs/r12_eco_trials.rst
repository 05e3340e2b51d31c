r12: eco stage on the routed database of r08, three trials
==========================================================

The eco stage repairs slew, setup and hold on the routed database, with the routed wires extracted and read back as a SPEF for each corner, then routes the changed nets again. Run r10 had stopped in its incremental global route. These trials ran the stage on r08's detailed-route database (the tree of commit e74a0a0) in a scratch folder, at 8 and then 4 threads, up to the global route of the changed nets. The detailed route was left out, since the clean run's detailed route (r13) was using most of the memory.

In the first trial the changed nets lost their wires and a full global route gave every net new guides. It ran 15 minutes on one thread, and a stack of the process showed why: the router's slack estimate reduced each net's extracted parasitics again.

.. code-block:: text

   #206 sta::ReduceToPi::reduceToPi(...)
   #210 est::MakeWireParasitics::estimateParasitics(odb::dbNet*, ...)
   #212 grt::FastRouteCore::CalculatePartialSlack()
   #213 grt::FastRouteCore::mazeRouteMSMD(...)

With the router on placement estimates and no critical nets (commit 2b40861), the global route finished in minutes, but with congestion, all of it in the west feedthrough strip beside the ``ft_in_*`` pins, where hold repair had put most of its 2,909 buffers:

.. code-block:: text

   [INFO RSZ-0032] Inserted 2909 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion.
   934 congested gcells, all at x < 10 um, 3,881 tracks of overflow in all

The platform bars every ``*xp*`` cell, and so the delay cells HB1xp67 to HB4xp67. With those four allowed for hold repair, the stage added 982 hold cells and routed the changed nets with no overflow.

.. list-table::
   :header-rows: 1

   * - trial
     - port registers moved
     - hold cells
     - changed nets
     - global route
   * - full global route, extracted parasitics loaded
     - none
     - 2,909
     - 5,756
     - stopped after 15 minutes in the slack estimate
   * - placement estimates, no critical nets
     - 239 up one tree level
     - 2,909
     - 5,756
     - 934 gcells over, 3,881 tracks
   * - delay cells allowed
     - 239 up one tree level
     - 982
     - 2,017
     - no overflow, 0.56% of the remaining tracks

In each trial the stage first aligned the port registers on the extracted wires: none was more than 30 ps early, 301 were more than 35 ps late, and 239 of them moved up one tree level. The detailed route of the changed nets was not run in these trials; it runs first in r13.
