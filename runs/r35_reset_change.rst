r35: first layout of the reset and crossing change
==================================================

Run r35 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=14`` in a fresh clone of commit 53d66e2 with an empty build folder. It is the first layout of the RTL of b4c2632 and 4f99bc5, which close the accept window and the output valids in the first cycle of a core reset, report each core reset once, and carry DONE, ERROR and DROPPED across a core reset. It is also the first routed run of the last hold pass on the final global route (a0c65e3).

First attempt
-------------

The first clone, of commit 4f99bc5, stopped at placement:

.. code-block:: text

   Error: place.tcl, 26 chain ends on u_registers.u_engine_busy_sync.first_stage$_DFF_P_, a synchronizer's first stage

The pclk chain, ordered west to east, ended in two synchronizer first stages. The stitching script swapped the last flop with its neighbour and walked back along the chain, so the first stage bubbled towards the start and the second one stayed at the end. Commit a688fac moves the last flop that is no first stage to the end instead. A chain that ends in one first stage is stitched as before. The clone was then made again from 53d66e2, which adds only the bench's new checks.

Stages
------

.. list-table:: Stage wall time and peak memory, ``build/tomball_snd/stage_times.tsv``
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 129 s
     - 0.4 GB
   * - floorplan, scan, grid
     - 46 s
     - 0.5 GB
   * - placement
     - 470 s
     - 1.1 GB
   * - clock tree
     - 1,690 s
     - 2.3 GB

Synthesis, placement and the clock tree shared the machine with a run of ``.ci/run`` on four threads for their first 33 minutes, so their wall times are longer than those of r32 (85, 347 and 941 s).

.. code-block:: text

   cells: 89797 main Vt, 0 speed Vt (0.0%, limit 32%)                              (placement)
   clk                    56.9          0.0        0  ... write_addr[6] ... -> u_engine.u_regfile.entry_data[1644]/D   (placement)
   hold: worst 13.4 ps, total 0.0 ps                                                (clock tree)
   port registers at SS, input: 661 from -34.0 to +4.4 ps about the mean of 482.1 ps   (clock tree)
   clk                    19.5          0.0        0  fb_tready -> u_feedback.u_out_gate.u_icg/ENA   (clock tree)
   regfile_bypass         31.0   regfile_read   96.6   regfile_write  353.4            (clock tree)

Setup met at placement and at the clock tree with every register-file group positive, and no pin was over the slew, capacitance or fanout limit.

Global route
------------

The stage's first passes behaved as in r32. Slew repair on the first route inserted 1,060 buffers, setup repair took the 13 endpoints from -95.5 ps (``fb_tready`` to the feedback FIFO's output clock gate) to +20.1 ps, and the two hold passes inserted 1,274 and 219 cells, with worst hold +25.0 and +15.0 ps against their margins. The block was then routed again with zero overflow.

.. code-block:: text

   hold cells: port_input 4093 port_output 0 scan 2216 sram 844 register 4953
   Total          5421684       1444166           26.64%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:04:55
   [INFO RSZ-0038] Inserted 146 buffers in 94 nets.          (slew, incremental pass)
   [INFO RSZ-0046] Found 237 endpoints with hold violations.  (-71.0 ps, at a FIFO macro's address pin)
   [INFO RSZ-0032] Inserted 10 hold buffers.                  (worst hold +10.2 ps)

The incremental pass that follows (``global_route -end_incremental``, after the slew buffers, the ten hold cells and a legalization with 0.1 um of mean displacement) did not end. It ran on one thread in FastRoute's maze router (``mazeRouteMSMD`` under ``GlobalRouter::updateDirtyRoutes``, from a stack sample) for 162 minutes, where the whole stage took 31 minutes in r32 and 46 minutes on four threads in r33, and was then stopped. No net of the clock-tree database has more than 104 pins, so no single large net explains it.

Trial r36 ran the stage again from r35's clock tree in another clone, on four threads, without the last hold pass of a0c65e3. It reached the same hold cells at the same point, inserted the same 146 slew buffers, and its incremental route was still in the same maze routing (stack sample) 20 minutes later, where r32's whole stage took 31 minutes. The last hold pass is therefore not the cause. The incremental route of r36 ended after 48 minutes, and the stage's summary shows that it routed badly:

.. code-block:: text

   clk                  -146.1       -842.3       37  u_feedback.fb_tlast$_SDFFE_PN0P_/QN -> fb_tlast
   regfile_bypass         16.1   regfile_read   62.2   regfile_write  320.6
   hold: worst -38.2 ps, total -1477.7 ps
   electrical: 105 slew, 0 capacitance, 0 fanout violations

Setup had met after the first route's repair (+20.1 ps) and the slew pass had just repaired every pin, while hold on the final full route was at -71.0 ps before this trial left it unrepaired. A miss of 146 ps on the wire from an output register to its pin, and 105 slew pins, point to long detours that the incremental route gave some of the changed nets. The cause inside the router is not found. Trial r37 replaced the incremental route by a full global route after the same repairs, from r35's clock tree on six threads. The two full routes before the repairs took 8 min 9 s and 4 min 35 s, as in r35. The third one, after the slew and hold cells, was still in the maze router more than 25 minutes later, where the two before it had each taken under nine, and printed one warning:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_feedback.held_clk

So the route after the last repairs is what fails, incremental or not. The second full route of every trial already needed extra iterations to remove overflow, and its parasitic estimate warned of missing routes to pins of new hold cells (``hold17779/A`` on the core reset register's net, among 1,000 warnings). The block is near the edge of routability after the repairs of this RTL, and the first place to look is the congestion of that second route around the feedback FIFO, where the worst hold (-71.0 ps at a macro's address pin) and the disabled NDR both lie.

Result
------

Run r35 was stopped in global route, so the changed RTL has no routed database and no sign-off result. The README, its table and ``signoff/pending`` keep the figures of r32, marked as those of the RTL before the change. Placement and clock-tree figures of r35 are above.
