r28: scan inputs with their own hold margin
===========================================

Run r28 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=14`` in a fresh clone of commit 1d163be with an empty build folder. It is the first whole run of the fixes made since run r25: slew repaired again after the global-route stage's hold cells are legal (93d9ff2), BUFx4 port delay buffers (625d0af), the setup margin on hold repair at global route (4ca7f5b), the port-register alignment that converges (0286362), and commit 1d163be itself.

Commit 1d163be gives the global-route stage's hold repair two passes. Data paths take the 25 ps margin first, with the scan inputs (SI) held out by a hold false path that is removed right after, and then every path takes 15 ps. The probe of run r25 (``r27_port_alignment.rst``) had found global-route and extracted hold slack within 5 ps on 95% of scan inputs. The same commit counts 30 ps for each port delay buffer, as the leaf balance counts for the same BUFx4, in place of the 20 ps that left 626 port registers late in run r27.

Clock tree and global route
---------------------------

.. code-block:: text

   round 0: mean 501.7 ps (windows about 501.7 ps), 61 early groups, 3 late registers
   round 1: mean 506.6 ps (windows about 501.7 ps), 10 early groups, 44 late registers
   round 2: mean 507.0 ps (windows about 501.7 ps), 1 early groups, 170 late registers
   round 3: mean 507.0 ps (windows about 501.7 ps), 0 early groups, 170 late registers
   port registers: 118 clock delay buffers, 0 registers moved up one tree level
   [INFO RSZ-0046] Found 2020 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 90 hold buffers.
   [INFO RSZ-0046] Found 233 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 242 hold buffers.

The first two lines of hold repair are the data pass, the last two the scan pass.

.. list-table:: Hold cells, counted in each stage's netlist by ``hold_cell_classes``
   :header-rows: 1

   * - run, stage
     - input-port paths
     - scan paths
     - into an SRAM
     - register to register
     - all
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
   * - r27, global route
     - 5,927
     - 10,228
     - 640
     - 3,597
     - 20,392
   * - r28, clock tree
     - 4,669
     - 2,005
     - 636
     - 2,882
     - 10,192
   * - r28, global route
     - 5,290
     - 2,299
     - 643
     - 4,019
     - 12,251

The scan class at global route fell from 10,224 to 2,299, close to the probe's estimate of about 2,400. The global-route stage took 29 min (r26: 32 min) and its routes had no overflow.

.. list-table:: Global route of r28, ``scripts/timing_report.tcl`` on the global-route database (ps)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup, worst (``ft_input``)
     - -65.4 (87 endpoints of ``clk`` failing)
     - +179.9
   * - hold, worst
     - +19.1
     - -7.8
   * - register-file read, bypass, write, setup
     - +54.5, +58.9, +235.5
     - 
   * - port registers, input, from the mean
     - -19.6 to +22.2
     - -14.0 to +31.8
   * - port registers, other, from the mean
     - -32.5 to +19.9
     - -20.8 to +13.9

The worst setup paths are the feedthrough inputs. ``ft_in_data[95]`` carries one HB4xp67 and nine BUFx2 hold cells, 394 ps at SS, while its hold at FF keeps +29.8 ps. The alignment left 170 input registers after their window (-15 to 0 ps), because the move up a tree level would take them 45 ps earlier, past the window's low end. A register clocked 1 ps later needs about 1 ps more data delay at FF, and the hold cells give about 2.5 ps at SS for each 1 ps at FF, so every late input register costs setup at SS.

Detailed route, swaps and sign-off
----------------------------------

The detailed route converged in its sixth pass, in 2 h 40 min at a peak of 37.2 GB. Its first two passes shared the machine with run r29's clock-tree and global-route stages on 3 threads, and took longer than r25's.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17091.
   [INFO DRT-0199]   Number of violations = 1681.
   [INFO DRT-0199]   Number of violations = 1035.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 29:00:53, elapsed time = 02:39:58, memory = 30902.03 (MB), peak = 37211.64 (MB)
   eco_swap: 12 cells swapped for hold, 290 for setup, 6 for slew
   eco_swap: 2 pins over the slew limit: place8570/A, place8566/A
   eco_swap: SS setup 10.1 ps (u_feedthrough.stage1_data[73]$_DFF_P_/D), hold 17.1 ps (u_ingest.kept_data[70]$_DFF_P_/SI)
   eco_swap: FF setup 202.2 ps (u_feedthrough.stage1_data[389]$_DFF_P_/D), hold 5.3 ps (u_engine.u_regfile.entry_data[1661]$_DFF_P_/SI)

Sign-off ran every group on 14 jobs in 34 minutes:

.. code-block:: text

   FAIL  electrical   9 of 14 items passed, 473 s
   FAIL  clocks       16 of 18 items passed, 2024 s
   OPEN  record       15 of 16 items passed, 0 s
   SIGNOFF FAIL tomball_snd (not signed off): 26 passed; failed: clocks, electrical; open: record
   slew/func/SS: 2 pins over; worst place8570/A 0.349 ns (at most 0.32), place8566/A 0.3432 ns (at most 0.32)
   slew/func/TT: 1 pins over; worst place8570/A 0.3203 ns (at most 0.32)
   port_skew/func/FF/clk: 0.029256 ns (at most 0.05), u_feedthrough.stage1_data[134]$_DFF_P_/CLK at 0.3201, mean 0.2908
   slew/func/TT (clock pins): 35.227 ps (at most 60), u_feedthrough.stage1_data[184]$_DFF_P_/CLK
   pending/port_skew/*: nothing fails under the pending row tomball_snd:clocks:port_skew/*: remove the row
   cell_area_um2: 13396, recorded as 13039 (within 261)

The clocks check and the capacitance items failed only on pending rows whose misses r28 closed: port skew, clock-pin slew and capacitance all pass. The two pins over the slew limit are the inputs of ``place8570`` and ``place8566``, BUFx3 repeaters at x = 185 um in the east strip. Each is driven by a BUFx3 at x = 33.5 um in the west strip, on feedthrough bits 4 and 2 between the two stages. The routed wire of each runs 149 um on M4 at y = 1.6 um, in the die's margin south of the core, below the macros' M1 to M4 obstructions, while a neighbouring bit (``net8575``) crosses on M6 over the macros. The global-route stage repaired slew with a 20% margin and left those drivers in place, and the swaps keep every footprint.

.. list-table:: Sign-off of r25 and r28
   :header-rows: 1

   * - figure
     - r25
     - r28
   * - setup at SS, TT, FF (ps)
     - +9.3, +134.2, +199.6
     - +9.9, +136.1, +201.8
   * - hold at SS, TT, FF (ps)
     - +20.1, +13.1, +0.5
     - +17.2, +14.4, +5.3
   * - port registers from the mean, SS, TT, FF (ps)
     - 53.5, 43.3, 36.9
     - 23.8, 27.0, 29.3
   * - clock-pin slew at TT (ps)
     - 62.5 (57 pins over 60)
     - 35.2
   * - data slew and capacitance
     - 20 pins over (up to 571.8 ps), 2 over capacitance
     - 2 pins over (up to 349.0 ps), none over capacitance
   * - register-file read, bypass, write at SS (ps)
     - +27.9, +62.4, +258.2
     - +40.9, +71.9, +215.5
   * - swaps (SLVT for setup and slew, RVT for hold)
     - 49, 57
     - 296, 12
   * - placed cells, cell area
     - 111,787, 14,083 um2
     - 105,092, 13,396 um2
   * - wall time from an empty build folder
     - 5 h 8 min
     - 5 h 5 min

.. list-table:: Wall time and peak memory of each stage, r28
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 2 min 4 s
     - 0.4 GB
   * - floorplan, scan, power grid
     - 47 s
     - 0.5 GB
   * - placement
     - 9 min 10 s
     - 1.1 GB
   * - clock tree
     - 21 min 55 s
     - 2.3 GB
   * - global route
     - 29 min 13 s
     - 4.5 GB
   * - detailed route
     - 2 h 48 min
     - 39.0 GB
   * - extraction and swaps
     - 7 min 41 s
     - 5.0 GB
   * - finish and GDS
     - 3 min 37 s
     - 2.1 GB
   * - hand-off views
     - 19 min
     - 3.1 GB
   * - sign-off
     - 34 min
     - 

The stage times come from ``build/tomball_snd/stage_times.tsv``, where GNU time gives the peak resident memory of each step. The detailed route's own log reports a peak of 37.2 GB, and its 2 h 48 min include writing the routed database. Sign-off's memory was not measured.

Scan inputs in shift mode
-------------------------

The probe of run r27 found only 975 of 10,694 scan inputs timed for hold with the shift-mode constraints. On r28's clock-tree database, a session that read the kit's views unchanged timed 978 of them, and ``report_disabled_edges`` showed why: with the test enable held at 1, OpenSTA disables the rising arc from CLK to GCLK of every ICG, so no register behind a clock gate is clocked. ``scripts/timing_report.tcl`` reads copies of the views without that condition in shift mode, as the Timing report document describes, and sign-off's own shift-mode hold report of r28 ends at a register-file entry behind a clock gate (``u_engine.u_regfile.entry_data[1661]``), so sign-off clocks those registers. The probe's figure came from its own session, not from a gap in sign-off.

Record
------

``signoff run signoff/tomball_snd.toml -j 14 --record --out build/signoff/record`` was then run on r28's build, with ``signoff/pending`` holding only the slew row. It wrote r28's figures to ``runs/signoff.csv`` and ended:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tomball_snd (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record
