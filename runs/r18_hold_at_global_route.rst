r18: hold repair at global route, a trial
=========================================

The eco stage repairs hold on the routed database, and every change there costs a detailed route of the whole block (about two hours, run r16). Run r18 tried the other order on r15's clock-tree database: hold repaired at the global-route stage on global-route parasitics, at SS and FF with the 15 ps margin, with the kit's delay cells allowed, then a new global route of the whole block in place of the incremental one. It ran in a scratch folder on 3 threads, beside the eco route of r16, with ``flow/global_route.tcl`` changed after its setup repair.

.. code-block:: text

   [INFO RSZ-0046] Found 1908 endpoints with hold violations.
       final |       0 |    1066 |            0 |    +0.9% |  15.006 |   0.000 | u_store.write_word[1][245]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 1066 hold buffers.
   [INFO GRT-0303] Global routing runtime = 00:03:48

.. list-table::
   :header-rows: 1

   * - figure at global route
     - r15
     - r18
   * - setup WNS at SS (ps)
     - +32.9
     - -35.7 (29 endpoints, -254.2 ps in all)
   * - hold WNS at SS and FF (ps)
     - -81.7
     - -33.3 (one endpoint)
   * - slew violations
     - 
     - 52
   * - overflow
     - 0
     - 0
   * - utilization
     - 
     - 55.9%

The repair took about 30 minutes, since the resizer updates the global route of each changed net on one thread. The new global route of the whole block took under 4 minutes and did not overflow. Setup then failed on the feedthrough inputs (``ft_in_data[221]`` to its first-stage flop, behind two delay cells and a buffer that hold repair had put on the port) and the register-file paths lost 70 to 80 ps to chains of up to eight hold buffers, such as the one on ``u_engine.u_sequencer.write_addr[1]``. A port's hold check sets its minimum input delay of 0 ps against the tree's latency of about 500 ps.

Repair at global route does not remove the eco stage's work and breaks setup, so it is not adopted. Hold stays with the eco stage, on extracted wires.
