r30 and r31: the die's margin under the channel store
=====================================================

Runs r30 and r31 take run r29's clock-tree database (r28's placement, input window of -30 to -10 ps) and run the global-route stage again, 4 and 8 threads, to keep the feedthrough's second-stage wires out of the die's margin. In run r28 two of them, from BUFx3 drivers in the west strip to repeaters in the east strip, ran 149 um on M4 at y = 1.6 um, between the die's south edge and the core. The store macros obstruct M1 to M4 over their whole area, but the 2.16 um margin below them does not, so it forms a lower-layer corridor across the band. Both repeater inputs ended over the slew limit (349.0 and 343.2 ps at SS), while the neighbouring bits crossed over the macros on M6.

Run r30 closed M2 and M4 in the margin with ``set_global_routing_region_adjustment`` at 1.0. Run r31 puts routing obstructions on M2 and M4 over the margins south and north of the core instead, 0.2 um clear of the core's rails, which the global and detailed router both honour.

.. list-table:: Nets whose global-route guides run more than 20 um on M2 or M4 in the south margin
   :header-rows: 1

   * - run
     - margin closed by
     - nets
     - overflow
     - setup at SS, global route (ps)
     - hold, global route (ps)
   * - r29
     - nothing
     - 132
     - 0
     - +15.7
     - -15.1
   * - r30
     - region adjustment
     - 47
     - 0
     - +3.3
     - +0.4
   * - r31
     - obstructions
     - 0
     - 0
     - -56.9, one endpoint
     - -5.4

The obstructions empty the margin without overflow, and the flow takes them from the commit that adds this record. The one setup miss of r31 at global route is ``u_store.update_sample[35]`` into ``u_store.write_word[2][46]``, the path that r28 also showed at global route (-48.7 ps) with four hold cells, and that the swaps then closed. Setup, hold and the register-file read move by 10 to 60 ps between r29, r30 and r31, which share their clock-tree database, as the hold repair places its cells differently. Not run: detailed route and sign-off of r31, so the slew on the routed feedthrough wires is not yet measured.
