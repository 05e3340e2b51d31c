r25: one detailed route, input registers clocked early
=====================================================

Run r25 is ``make signoff`` in a fresh clone of commit 5d0232a with an empty build folder, 8 threads, 12 for the detailed route and 14 sign-off jobs. It is the first run of the flow with one detailed route. Slew, setup and hold are repaired at the global-route stage at SS, TT and FF, and the routed block takes only Vt swaps. The clock-tree stage clocks the registers fed from input ports 10 to 35 ps ahead of the mean arrival, and moves tree buffers that sit far from their loads.

The global-route stage was stopped once. Its first hold repair ran on live global-route parasitics, with which the resizer routes every net that it changes again on one thread, and it had placed no buffer for 9,725 endpoints after 10 minutes. Commit 20f18fb writes the global route's parasitics to a SPEF for each corner, reads them back, and estimates the nets that hold repair creates from placement. Make then started again from the global-route stage in the same clone. Synthesis, floorplan, scan, power grid, placement and the clock tree are the same files at both commits, so the build equals that of one run at 20f18fb.

Hold cells by class
-------------------

``hold_cell_classes`` follows each chain of hold cells to its sinks and back to its source.

.. list-table:: Hold cells after each repair
   :header-rows: 1

   * - run, stage
     - input-port paths
     - scan paths
     - into an SRAM
     - register to register
     - all
   * - r23, clock tree
     - 4,762
     - 2,029
     - 912
     - 3,224
     - 10,927
   * - r25, clock tree
     - 3,940
     - 2,038
     - 647
     - 3,005
     - 9,630
   * - r25, global route
     - 4,580
     - 10,224
     - 647
     - 3,681
     - 19,132

On r24's sign-off timing the input registers of the west feedthrough strip were clocked 35 ps (SS) and 46 ps (FF) after the mean. Their leaves hung from a BUFx12f placed east of the channel store, about 60 um away. An input's hold check sets the minimum delay of 0 against the register's late-derated clock, so those registers needed about 60 ps of data delay at SS. The clock-tree stage of r25 moved 22 tree buffers to the centre of their loads and held the input registers early:

.. code-block:: text

   clock buffers: 22 moved to the centre of their loads
   port registers at SS, input: 646 from -36.7 to +2.8 ps about the mean of 507.3 ps
   port registers at SS, other: 589 from -10.5 to +20.5 ps about the mean of 507.3 ps
   port registers at FF, input: 646 from -24.3 to +3.4 ps about the mean of 307.5 ps
   port registers at FF, other: 589 from -7.5 to +11.7 ps about the mean of 307.5 ps
   [INFO RSZ-0032] Inserted 9630 hold buffers.

That took the hold cells on input-port paths from 4,762 to 3,940 at the clock-tree stage, and those into the SRAMs from 912 to 647. Each input bit still carries about six cells, because the repair at this stage adds its 15 ps margin at FF, where a buffer gives about 10 ps.

The global-route stage then added 8,814 hold buffers for its 25 ps margin, 8,186 of them on scan paths. A scan path is a flop's output straight into its neighbour's scan input, and after the clock-tree stage most of them met hold with 15 to 25 ps to spare, so each took one more buffer. A trial on r25's clock-tree database with the global-route stage's hold repair at TT and FF alone (SS left to the clock-tree stage) found 9,683 endpoints below the margin and inserted 9,159 buffers, 8,185 of them on scan paths, so the slow corner is not the cause. The margin is. It was set from r23's layout, where hold at FF came out up to 20 ps worse once extracted, but on a small number of paths (the feedthrough inputs, ``u_feedback.held_index``, ``u_store.fetch_sample``), not on the scan paths.

Global route
------------

.. code-block:: text

   [INFO RSZ-0038] Inserted 655 buffers in 384 nets.
   [INFO RSZ-0046] Found 9990 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8814 hold buffers.
   clk                    -4.5         -5.0        2  ft_in_data[245] -> u_feedthrough.stage1_data[245]$_DFF_P_/D
   hold: worst 2.7 ps, total 0.0 ps
   utilization: 57.5% of the core (28240 um2 of 49129 um2)

The global route after the repairs had no overflow, at 24.4% usage (42.1% on M2). Setup at SS read -4.5 ps on two feedthrough inputs on the global route's parasitics, which have read 20 to 45 ps worse than the extracted wires in earlier runs.

Detailed route, swaps and sign-off
----------------------------------

The detailed route converged in its seventh pass, in 2 h 19 min at a peak of 38.4 GB, to 760,165 um of wire and 1,003,065 vias:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16812.
   [INFO DRT-0199]   Number of violations = 1707.
   [INFO DRT-0199]   Number of violations = 943.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 25:10:23, elapsed time = 02:18:56, memory = 33769.66 (MB), peak = 38401.45 (MB)

The swap stage took 57 cells to RVT for hold and 49 to SLVT, 18 for setup and 31 for the drivers of slow pins. Sign-off ran every group on 14 jobs in 31 minutes and ended SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 1767 s
   FAIL  electrical   1 of 13 items passed, 530 s
   FAIL  record       15 of 16 items passed, 0 s
   port_skew/func/SS/clk fail 0.053453 ns (at most 0.05), u_ingest.abort$_SDFF_PN0_/CLK at 0.4239, mean 0.4774; 4 of 1224 port registers over
   slew/func/TT fail 62.498 ps (at most 60), u_feedthrough.stage1_data[134]$_DFF_P_/CLK; 57 of 10694 pins over
   slew/func/SS fail 20 pins over; worst place9282/A 0.5718 ns (at most 0.32), hold22179/A 0.469 ns (at most 0.32)
   capacitance/func/SS fail 2 pins over; worst hold31579/Y 26.02 fF (at most 23.04), hold31578/Y 25.69 fF (at most 23.04)
   cell_area_um2 fail 14083, recorded as 13039 (within 261)

.. list-table:: Sign-off of r24 (two detailed routes) and r25 (one)
   :header-rows: 1

   * - figure
     - r24
     - r25
   * - setup at SS, TT, FF (ps)
     - +10.2, +149.7, +196.4
     - +9.3, +134.2, +199.6
   * - hold at SS, TT, FF (ps)
     - +13.8, +15.3, +7.3
     - +20.1, +13.1, +0.5
   * - port registers from the mean, SS and FF (ps)
     - 35.0, 45.7
     - 53.5, 36.9
   * - clock-pin slew at TT (ps)
     - 59.2
     - 62.5 (57 pins over 60)
   * - data slew and capacitance
     - 1 pin over (320.7 ps)
     - 20 pins over (up to 571.8 ps), 2 over capacitance
   * - register-file read, bypass, write at SS (ps)
     - +81.6, +88.9, +203.5
     - +27.9, +62.4, +258.2
   * - hold cells
     - 11,467
     - 19,132 before the swaps
   * - cells placed, cell area
     - 103,543, 13,159 um2
     - 111,787, 14,083 um2
   * - utilization
     - 55.6%
     - 57.5%
   * - IR drop, power (estimates)
     - 1.78%, 63.8 mW
     - 1.78%, 64.2 mW
   * - DRC, LVS
     - 0, pass
     - 0, pass

Causes and fixes
----------------

Slew and capacitance. The global-route stage repaired slew before hold, and legalizing 8,814 hold cells then moved cells up to the placer's limit. The stage's own last report already counted 24 pins over the slew limit. The worst, ``place9282/A``, sits at the end of a 176 um wire from ``place9283``, and ``hold31578`` (HB4xp67) drove 26 fF over about 60 um. Commit 93d9ff2 routes the block again after the hold cells are legal, repairs slew on that route's parasitics and routes the changed nets incrementally. On r25's global-route database this took the pins over the limit from 23 to 0 with 96 buffers on 63 nets in about 10 minutes. A repair on placement estimates alone (commit a79ca18, replaced) saw ``place9282/A`` at 262 ps where it routed at 572 ps, and missed the hold-cell nets.

Port registers. The clock-tree stage held the input registers 10 to 35 ps ahead of the mean at SS, and once routed the ingest's leaf (``clknet_leaf_34_clk_regs``, ten input registers) came 53.5 ps ahead. Commit c404742 narrows the window to 5 to 25 ps ahead.

Clock-pin slew. The first-stage feedthrough registers in the west strip reached 62.5 ps at TT, where r24 read 59.2 ps. Their leaf is driven by ``port_clock_delay_1911686``, a BUFx2 that the port-register alignment put ahead of 20 registers (12 to 14 fF), because that leaf sat more than 35 ps ahead of the mean. Commit 625d0af makes the alignment's delay buffers BUFx4.

Register file. The read group lost 54 ps at SS against r24 and still meets the one-cycle target. Its worst path, from the sequencer's read address (``read_addr[0]``) into ``u_engine.u_rotation_imaginary.input_y[1]``, passes a hold delay cell (``hold26842``, HB4xp67, 84.5 ps at SS) that the global-route stage's hold repair placed without a setup margin. Commit 4ca7f5b gives that repair the stage's 20 ps setup margin.

Record. The cell area is 8% above the recorded 13,039 um2, from the extra hold cells. ``runs/signoff.csv`` still holds run r24's figures, the best routed database so far, and is written again from the run that closes.

Build time
----------

.. list-table:: Stage wall time and peak memory, from ``stage_times.tsv``
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 2 min 48 s
     - 0.4 GB
   * - floorplan, scan, power grid
     - 49 s
     - 0.5 GB
   * - placement
     - 10 min 21 s
     - 1.1 GB
   * - clock tree
     - 29 min 44 s
     - 2.3 GB
   * - global route with slew, setup and hold repair
     - 40 min 12 s
     - 4.5 GB
   * - detailed route
     - 2 h 28 min 51 s
     - 39.3 GB
   * - extraction and swaps
     - 6 min 21 s
     - 5.1 GB
   * - finish, GDS
     - 3 min 34 s
     - 2.2 GB
   * - hand-off timing views
     - 4 min 50 s
     - 2.1 GB
   * - sign-off, 14 jobs
     - 31 min
     - 
   * - own checks
     - about 12 min
     - 

The flow's stages add up to 4 h 7 min and sign-off to 31 minutes, about 4 h 50 min with the own checks, against about 7.5 h with two detailed routes (runs r21 to r24). The wall time from the start to the end of sign-off was 5 h 8 min, which includes the stopped hold repair (about 22 minutes) and its restart. The global-route stage will take about 10 minutes more with the slew repair of commit 93d9ff2, and the hand-off views of commit 6645f8e add timing reports at three corners in two modes.

Not run: the fixes of commits 93d9ff2, c404742, 625d0af and 4ca7f5b, and the hand-off rules of 6645f8e on this database.

Hand-off views
--------------

``make handoff`` at commit a335e3f built every hand-off view from r25's final database without rebuilding it (``-o build/tomball_snd/final/final.odb``), in about 20 minutes. Its timing reports agree with sign-off. The feedthrough segments in functional mode:

.. list-table:: Feedthrough segments, run r25 (ps)
   :header-rows: 1

   * - segment
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - input ports to the first stage
     - +9.6
     - +77.3
     - +199.6
     - +35.4
   * - first to second stage
     - +453.7
     - +64.2
     - +613.7
     - +30.1
   * - second stage to the output ports
     - +213.1
     - +101.8
     - +313.6
     - +51.4

Its drop report, on OpenSTA's default activity at TT (128 mW), reads 8.35% on VDD and 7.91% on VSS, where sign-off reads 1.78% on the workload's activity (64.2 mW).
