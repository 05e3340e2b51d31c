r13: the flow from a clean checkout, then sign-off
==================================================

A fresh clone of commit a2f92c6 in an empty build folder ran ``make place``, ``make global_route`` and ``make route`` (8 threads, 12 for the detailed route), then ``make signoff`` with the eco stage of bb6e6a8 pulled in after the detailed route; no earlier stage's inputs changed with that pull. Synthesis and placement came out byte for byte equal to the earlier build of the same scripts.

Clock tree
----------

Three changes to the tree went in with a2f92c6, each from a finding of r09. Leaves whose registers spread over more than 25 um were split (45 such leaves, 46 buffers), among them the store's write-register leaf that had spanned 47 um across a channel-store macro. The feedback output clock gate is no longer taken for a port register: its enable comes from ``fb_tready``, so the gate's clock had been delayed like a register's, and its 64 registers then sat 43 ps late. The port limits went from 20 and 40 ps to 15 and 25 ps.

.. code-block:: text

   wide leaves: 46 buffers added
   leaf clocks: 226 delay buffers, 165 drivers raised, leaves 460.1 to 600.7 ps, mean 487.5 ps
   port registers: 99 clock delay buffers, 0 registers moved up one tree level
   port registers: at most 15.3 ps from the mean of 509.4 ps
   [INFO RSZ-0032] Inserted 11786 hold buffers.

Routing
-------

Global routing ended with no overflow at 23.4% usage, setup +24.5 ps (SS) and hold -73.6 ps (FF) on its estimates. The detailed route took 2 h 33 min on 12 threads, peak 38.1 GB, and reached no violation in its seventh iteration (15,863, 1,663, 937, 14, 13, 13, 0), with 726,440 um of wire and 948,705 vias. It ran beside the trials of r11 and r12 for its first hour, which took part of the cores.

Eco stage
---------

The eco stage ran twice on the routed database, and neither run finished. With extracted wires, 718 port registers sat more than 35 ps after the mean clock arrival (at most 15 ps on the placement estimate), and the stage moved each up one tree level. The first run then stopped in the detailed route on 36 of the tree's delay buffers that no longer drove anything (DRT-0222, pin not visited by any guide). The second (bb6e6a8) removed 190 buffers without a load: the delay buffers that the moves had emptied, and 85 that earlier stages had left so (7 input buffers of unread ports, 25 repair buffers, 48 roots of gated branches that the leaf balancing had emptied, 5 leaf delay buffers). It then repaired 19 slew violations and 887 hold endpoints (852 cells) in the database, legalized the new cells (at most 35.4 um) and routed the 1,851 changed nets globally with no overflow. Its detailed route read the guides of every net and counted 1,070,864 violations 30% into its first iteration; it was stopped there.

.. code-block:: text

   [INFO RSZ-0046] Found 887 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -66.344 | -6145.386 | u_store.load_data[197]$_DFF_P_/D
       final |       0 |     852 |            0 |    +0.3% |  10.049 |   0.000 | u_store.update_sample[63]$_DFF_P_/D
   eco: 871 new or resized cells on 1851 nets
   [INFO DRT-0157] Number of guides:     936732
       Completing 30% with 1070864 violations.

The detailed-route database was then copied into the eco stage's place, by hand, and ``make signoff`` went on from the finish stage. The layout that sign-off read therefore has no repair after routing, as in r09.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/tomball_snd.toml -j 8`` in the clone, where no lock folder exists beside the checkout, so the lock check did not apply there (in this repository's own checkout it compares the limits). 25 checks passed, DRC (0 on 104 of 520 windows, stock-block rules aside), LVS, routing, IR drop, power, gate simulation, equivalence, coverage and mutants among them.

.. code-block:: text

   SIGNOFF FAIL tomball_snd (not signed off): 25 passed; failed: clocks; open: rtl, slack, electrical
   fail port_skew/func/SS/clk: 0.081052 ns (at most 0.05), u_engine.u_sequencer.walk_rank[1]$_SDFFE_PN0P_/CLK at 0.4306,
     mean 0.5117; 258 of 1224 port registers over
   fail pending/slew/*: nothing fails under the pending row tomball_snd:clocks:slew/*: remove the row
   fail hold/func/FF: -0.066344 ns (at least 0), u_store.load_pair_held[0]$_DFFE_PP_/QN to u_store.load_data[197]$_DFF_P_/D;
     338 of 22775 endpoints miss, by 3.716 ns in all
   fail slew/func/SS: 22 pins over; worst place9053/A 0.4162 ns (at most 0.32)
   fail registers: 2327 of 10656 registers' next states differ from the RTL

.. list-table:: Sign-off figures against r09 (ps unless stated)
   :header-rows: 1

   * - figure
     - r09
     - r13
   * - setup slack at SS, TT, FF
     - +38.4, +180.5, +232.6
     - +40.8, +175.6, +219.7
   * - hold slack at SS, TT, FF
     - -28.7, -42.6, -56.5
     - -41.9, -51.0, -66.3
   * - port registers from the mean at SS, TT, FF (limit 50)
     - 68.4, 63.4, 63.0
     - 81.1, 61.3, 50.1
   * - port registers over the limit at SS
     - 306 of 1,224
     - 258 of 1,224
   * - clock-pin slew at TT (limit 60)
     - 112.1 (54 pins over)
     - 59.97 (none over)
   * - data slew violations at SS
     - 22
     - 22
   * - IR drop
     - 1.95%
     - 1.93%
   * - power on the workload (estimate)
     - 63.6 mW
     - 63.7 mW

Splitting the wide leaves cleared the clock-pin slew, with no margin left. The port registers came out worse at SS than in r09 although the tree had them within 15.3 ps on its estimate: with the extracted wires the mean arrival is 511.7 ps, and the registers whose clocks the tree had delayed (the sequencer's and the ingest's) are the early ones now. The eco stage's alignment on extracted wires, which moved 718 late registers up one level, was never routed. Hold is slightly worse than in r09, with the same channel-store paths at the top, since neither layout had the repair after routing.

Not checked in this run: the eco stage's detailed route of the changed nets, which must route them while it keeps every other wire; its first attempt with guides for every net broke down, and why was not found.

The project's own scripts ran after sign-off, on the final netlist and database: the four-state reset simulation (no control output unknown in 2,195 core cycles), the scan shift through all 16 chains (10,629 flops), the feedthrough check (513 bits, two registers each), the Vt mix (0% SLVT of 103,286 cells) and the timing report on sign-off's SPEF files.

.. list-table:: Register-file path groups (ps, setup / hold)
   :header-rows: 1

   * - group
     - SS
     - FF
   * - read
     - +40.8 / +58.4
     - +454.6 / +15.5
   * - read with bypass
     - +87.4 / +110.9
     - +470.9 / +41.1
   * - write
     - +168.7 / +13.7
     - +535.7 / +7.8

The timing report puts the worst port register at 56.5 ps from the mean at SS (``ft_out_*``), where sign-off finds 81.1 ps at ``u_engine.u_sequencer.walk_rank[1]``. Sign-off's set of port registers therefore holds registers that the flow's own search, which also steers the alignment, does not find. A probe on the final database showed that ``walk_rank[1]`` sits on an ungated leaf of the main tree and is not among the endpoints that any ``snd_*``, ``ft_in_*`` or ``fb_tready`` input reaches through logic; why sign-off counts it was not found.
