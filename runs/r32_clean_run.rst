r32: clean run with the input window and the margin obstructions
================================================================

Run r32 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=14`` in a fresh clone of commit a590f33 with an empty build folder. It is the first routed run of the input window of -30 to -10 ps (5549130) and of the routing obstructions on M2 and M4 in the die's margins (42bee4e). The whole run took 4 h 47 min, against 5 h 5 min for r28.

Its global-route database is the same file, byte for byte, as that of the trial r31, which started from the same commit's placement at the same thread count.

.. list-table:: Stage wall time and peak memory, ``build/tomball_snd/stage_times.tsv``
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 85 s
     - 0.4 GB
   * - floorplan, scan, grid
     - 26 s
     - 0.5 GB
   * - placement
     - 347 s
     - 1.1 GB
   * - clock tree
     - 941 s
     - 2.3 GB
   * - global route
     - 1,837 s
     - 4.5 GB
   * - detailed route
     - 9,185 s (router's own elapsed 2:26:32)
     - 39.8 GB (GNU time), 38.8 GB (router)
   * - extraction and swaps
     - 500 s
     - 5.0 GB
   * - finish and GDS
     - 317 s
     - 2.1 GB
   * - hand-off views and sign-off
     - 66 min
     -

Global route and detailed route
-------------------------------

.. code-block:: text

   hold cells: port_input 3858 port_output 0 scan 2020 sram 647 register 2998      (clock tree)
   hold cells: port_input 4435 port_output 0 scan 2399 sram 648 register 4999      (global route)
   clk  -56.9  -56.9  1  u_store.update_sample[35]$_DFF_P_/QN -> u_store.write_word[2][46]$_DFF_P_/D
   hold: worst -5.4 ps, total -13.6 ps
   port registers at SS, input: 646 from -32.7 to -2.2 ps about the mean of 518.2 ps
   [INFO DRT-0199]   Number of violations = 16587.
   [INFO DRT-0199]   Number of violations = 1713.
   [INFO DRT-0199]   Number of violations = 983.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

Hold cells at global route number 12,481 (r28: 12,251), with 4,435 on input ports (r28: 5,290). The one setup miss at global route is the channel store's update path into ``write_word[2][46]``. Its launch register sits behind the update clock gate and four levels of gated tree, 161 ps later than the capture register at SS. The path also carries four HB4xp67 cells for the hold of other start points through the same gates. The swaps took it to +10.0 ps. The detailed route converged in its seventh pass with no violation.

Swaps and sign-off
------------------

.. code-block:: text

   eco_swap: 10 cells swapped for hold, 17 for setup, 1 for slew
   eco_swap: 0 pins over the slew limit
   eco_swap: SS setup 10.0 ps (u_store.write_word[2][46]$_DFF_P_/D), hold -4.8 ps (u_feedthrough.out_data[201]$_DFF_P_/SI)
   eco_swap: FF setup 212.1 ps (u_feedthrough.stage1_data[127]$_DFF_P_/D), hold -7.8 ps (u_feedthrough.out_data[201]$_DFF_P_/SI)
   FAIL  electrical   13 of 14 items passed, 516 s
   FAIL  slack        30 of 36 items passed, 535 s
   PASS  clocks       16 of 16 items passed, 2068 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tomball_snd (not signed off): 27 passed; failed: slack, electrical
   fail pending/slew/*: nothing fails under the pending row tomball_snd:electrical:slew/*: remove the row
   fail hold/func/FF: -0.007778 ns (at least 0), u_store.write_word[3][18]$_DFF_P_/QN to u_feedthrough.out_data[201]$_DFF_P_/SI; 2 of 22915 endpoints miss, by 0.007847 ns in all

No pin is over the slew limit at SS, TT or FF in either mode (worst 286.4 ps at SS), so the obstructions closed the slew misses of r28, and the electrical check failed only on the pending row that r28 had needed. The slack check failed on hold in both modes at every corner, on one scan input: 4.8 ps at SS, 4.9 ps at TT and 7.8 ps at FF, with a second endpoint 0.07 ps short at FF. Every other check passed, the record among them, and so did the project's own checks (scan shift through 16 chains, four-state reset, feedthrough, Vt mix).

The failing path is a bare wire from ``u_store.write_word[3][18]`` (QN) to the scan input of ``u_feedthrough.out_data[201]``, a link that the placement-ordered chain makes between the store and the east feedthrough strip. Its capture register is an output port register, clocked 50 ps after the launch register at FF behind its stage-2 clock gate and a port delay buffer. At the first global route the path met the 15 ps margin of the scan pass. The stage then routes the whole block again after legalizing the hold cells, and on that final route the path read -5.4 ps, which the stage's summary showed (``hold: worst -5.4 ps``). Extracted, it read -7.8 ps. The hold swaps slow cells along a path, and this path has no cell but its registers, which the swaps leave alone.

Fix and trial at global route (r33)
-----------------------------------

Commit a0c65e3 repairs hold once more at 10 ps on the final global route, in the incremental pass that repairs slew. Run r33 ran the global-route stage of a0c65e3 (its comment aside) in a clone of a590f33, from r32's clock-tree database, on 4 threads.

.. code-block:: text

   final |  5 |  6 |  0 | +0.0% | 10.144 | 0.000 | u_ingest.kept_data[59]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 6 hold buffers.
   hold: worst 10.1 ps, total 0.0 ps

.. list-table:: Global route of r32 and r33 (ps)
   :header-rows: 1

   * - figure
     - r32
     - r33
   * - setup, worst (SS TT FF)
     - -56.9 (1 endpoint)
     - -56.9 (1 endpoint)
   * - hold, worst
     - -5.4
     - +10.1
   * - hold cells
     - 12,481
     - 12,487
   * - slew, capacitance
     - 0, 0
     - 0, 0
   * - wall time
     - 31 min (8 threads)
     - 46 min (4 threads, beside r32's sign-off)

The fix has not been routed. Its cost in the detailed route is six cells more.

.. list-table:: Sign-off of r28 and r32
   :header-rows: 1

   * - figure
     - r28
     - r32
   * - setup at SS, TT, FF (ps)
     - +9.9, +136.1, +201.8
     - +10.0, +142.6, +212.1
   * - hold at SS, TT, FF (ps)
     - +17.2, +14.4, +5.3
     - -4.8, -4.9, -7.8 (one scan input)
   * - port registers from the mean, SS, TT, FF (ps)
     - 23.8, 27.0, 29.3
     - 40.3, 29.8, 23.8
   * - clock-pin slew at TT (ps)
     - 35.2
     - 53.7
   * - data slew
     - 2 pins over (up to 349.0 ps)
     - none over (worst 286.4 ps)
   * - register-file read, bypass, write setup at SS (ps)
     - +40.9, +71.9, +215.5
     - +18.1, +73.7, +258.7
   * - swaps (SLVT for setup and slew, RVT for hold)
     - 296, 12
     - 18, 10
   * - cells placed, cell area
     - 105,092, 13,396 um2
     - 105,564, 13,504 um2
   * - IR drop VDD, power
     - 1.78%, 64.4 mW
     - 1.77%, 64.2 mW
   * - whole run
     - 5 h 5 min
     - 4 h 47 min

The port registers moved as the new window asks: the earliest input register at SS sits 40.3 ps before the mean, within the 50 ps limit, and setup swaps fell from 296 to 18. The clock-pin slew rose to 53.7 ps at TT on a register-file entry, within its 60 ps limit. This run did not re-record ``runs/signoff.csv``, since its figures lie within the record's bands.

Trial r34: delay cells on the routed block
------------------------------------------

A routed hold repair was tried on r32's swapped database, on 6 threads, as a stage script that is not part of the flow. It read the extracted SPEF, ran ``repair_timing -hold`` at 5 ps between ``global_route -start_incremental`` and ``-end_incremental``, destroyed the wires of every net whose pins changed, and ran ``detailed_route``. With ``estimate_parasitics -placement`` ahead of the SPEF, ``repair_timing`` stopped on ``EST-0104 inconsistent parasitics state``. Without it:

.. code-block:: text

   [INFO RSZ-0032] Inserted 11 hold buffers.
   eco_hold: 11 cells added, 22 nets routed again
   [INFO DRT-0199]   Number of violations = 1372.
   [INFO DRT-0267] cpu time = 07:41:48, elapsed time = 01:19:06, memory = 36810.96 (MB), peak = 37835.30 (MB)

The router's first pass swept the whole die and took as long and as much memory as a pass of the full route, and left 1,372 violations around the new cells. The trial was stopped there. A routed repair of a few cells therefore costs about a full detailed route on this block, so hold is repaired ahead of the detailed route (commit a0c65e3) and not after it.
