Runs r38 and r39: SRAM clock branches
=====================================

Cause of r35's global-route failure
-----------------------------------

Run r35's clock-tree database was read again at SS and FF on placement estimates. The four FIFO macros were clocked after the registers' mean arrival, not ahead of it:

.. list-table::
   :header-rows: 1

   * - clock pin
     - SS (ps)
     - FF (ps)
   * - registers' mean
     - 537.3
     - 359.6
   * - FIFO macros 0 to 3
     - 624.2 to 642.4
     - 436.8 to 453.2
   * - channel-store macros 0 to 3
     - 418.2 to 508.5
     - 269.2 to 335.1

The clock-tree stage had hung each macro's clock buffer on the ungated tree net whose driver arrival was nearest to the mean less 100 ps, with the wire to the nearest buffer of that net counted against it. Five macros, the four FIFO macros in the north-east and channel-store macro 1 in the south, took ``clknet_1_1_0_clk_regs``, a net one level below the root of the register tree (377.6 ps for a target of 377.4 ps). Its wire then spanned the die, and ``repair_clock_nets`` inserted ``max_length11796`` and ``wire11794`` (BUFx24) on it. The second of these took 127 ps at FF and sat ahead of the macros and of half the register tree, so the mean moved later and the FIFO macros later still.

A FIFO macro's inputs then needed about 170 ps of data delay at FF (its 50 ps hold, the 8 ps uncertainty and a clock 110 ps later than that of the FIFO's registers). A typical input carried seven to ten hold cells:

.. code-block:: text

   u_feedback.u_held_gate.u_icg/GCLK ... u_feedback.held_index[6]$_DFF_P_/CLK   358.0   (FF)
   hold14562 hold14557 hold13209 hold14558 hold12421 hold14559 hold13210 ... hold14561
   u_feedback.g_macro[1].u_sram.u_macro/clk                                    469.1
   library hold time 50.00, slack +1.49

On r35's clock-tree database 1,137 hold cells stood in the 12 um channel between FIFO macros 0 and 1 (x from 176.7 to 188.7 um, 504 um2), and the 5 um bins there were 90 to 96% full. Those macros' M1 to M4 obstructions close the channel on both sides. In trial r36 the legalizer then moved hold cells of that channel up to 41 um, and its incremental route detoured the nets there, which gave the clock of ``fb_tlast`` 345 ps of slew and the -146.1 ps of setup. This is the congestion that the global routes after the repairs of r35, r36 and r37 could not resolve.

Fix
---

Commit 4a56878 gives each macro a clock branch of its own. A BUFx8 at the tap sits beside a driver or buffer of an ungated tree net, a BUFx4 sits beside the clock pin, and each tree net feeds one branch at most, so a branch's wire never loads the tree. The tap is chosen for the arrival that it gives at the pin, estimated from the tap's arrival and the branch's length, and the branches are measured and chosen again with the measured branch delay until every macro is within 15 ps of 80 ps ahead of the mean at SS or four rounds have passed. The stage fails if a macro's lead on the finished tree is more than 40 ps off. The run records of both runs below reached the fourth round with every macro within the tolerance.

.. code-block:: text

   round 4: u_feedback.g_macro\[3\].u_sram.u_macro from delaynet_27_clk (267.3 ps), 120.7 um, clock at 400.1 ps, 78.2 ps ahead of the mean
   u_feedback.g_macro\[0\].u_sram.u_macro clock 76.5 ps ahead of the mean at SS
   ...
   u_store.g_macro\[3\].u_sram.u_macro clock 94.0 ps ahead of the mean at SS
   u_feedback.g_macro\[3\].u_sram.u_macro clock 49.4 ps ahead of the mean at FF

On the finished tree the macros lead the mean by 76.1 to 94.0 ps at SS and by 47.2 to 58.1 ps at FF.

Clock tree
----------

Trial r38 ran the clock-tree and global-route stages of 4a56878 from r35's placement in another clone (8 threads). Run r39 is ``make signoff`` in a fresh clone of 4a56878 with an empty build folder (8 threads, 12 for the detailed route). Its placement and clock tree equal r38's: the stage summaries are identical.

.. list-table::
   :header-rows: 1

   * - clock tree
     - r35
     - r38 and r39
   * - setup WNS (ps)
     - +19.5
     - +24.5
   * - hold WNS (ps)
     - +13.4
     - +13.6
   * - register-file read, bypass, write (ps)
     - +96.6, +31.0, +353.4
     - +103.7, +33.1, +356.9
   * - cell area (um2)
     - 27,221
     - 26,983
   * - hold cells at the stage (input, scan, SRAM, register)
     - 3,953, 1,947, 844, 3,869
     - 3,935, 1,847, 0, 1,553

Global route of r38
-------------------

The stage ran its usual passes, and every global route ended with zero overflow. No macro input took a hold cell. The final route took 5 min 4 s, and its incremental pass after the last repairs ended at once, where r35's ran for 162 minutes.

.. code-block:: text

   hold cells: port_input 3952 port_output 0 scan 2108 sram 0 register 2701
   Total          5421684       1335478           24.63%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 97 buffers in 73 nets.       (slew, on the final route)
   [INFO RSZ-0032] Inserted 5 hold buffers.              (worst hold -3.9 to +10.2 ps)
   regfile_bypass        -71.2       -152.5        6  u_engine.u_sequencer.write_addr[6]$_SDFFCE_PP0P_/QN -> u_engine.u_vectoring.input_y[14]$_DFF_P_/D
   clk                   -63.9      -1043.5       36

Setup had met after the hold passes on the first route's parasitics (``No setup violations found``). Legalizing the 1,426 new hold cells then moved cells by up to 37.6 um, and on the final route the bypass compare of the sequencer's write address missed by 71.2 ps, through four buffers of long wires (99, 96, 43 and 108 ps at SS) and a BUFx2 driving 28.8 fF at 143 ps of slew. The stage repaired only slew and hold on that route. Commit 36a32e3 repairs setup there as well, ahead of the last hold pass.

Run r39
-------

Run r39 is ``make signoff`` in a fresh clone with an empty build folder, started at 4a56878 with 8 threads (12 for the detailed route, 14 sign-off jobs). Its global-route stage was stopped once it had matched r38 and was started again at 36a32e3, which adds the setup repair on the final route. Only the global-route script changed, so the stages before it stand as built at 4a56878, and every stage from global route on ran at 36a32e3. The record figures of the bench and of synthesis were renewed at f9984a7, which changes no input of the flow.

.. code-block:: text

   [INFO RSZ-0094] Found 59 endpoints with setup violations.          (final route, -71.187 ps)
       final |       0 |      20 |        0 |      0 |     0 |    +0.0% |   23.279 | ...
   clk                    23.3          0.0        0   regfile_bypass 25.2   regfile_read 73.3   regfile_write 322.4
   hold: worst 10.2 ps, total 0.0 ps
   electrical: 0 slew, 0 capacitance, 0 fanout violations
   [INFO DRT-0199]   Number of violations = 17850.   (then 1882, 1044, 20, 1, 1, 0)

The setup repair on the final route resized 20 cells (16 of them to SLVT) and took the 59 endpoints from -71.2 ps to +23.3 ps. The detailed route converged in its seventh pass with no violation, in 2 h 28 min at a peak of 38.5 GB. On the extracted wires the swap stage then changed 12 cells (2 to RVT for hold, 9 to SLVT for setup, 1 for slew):

.. code-block:: text

   eco_swap: SS setup 10.1 ps (u_engine.u_vectoring.input_y[14]$_DFF_P_/D), hold -6.2 ps (u_ingest.state_filling$_SDFF_PN0_/SI)
   eco_swap: TT setup 197.6 ps (u_feedthrough.stage1_data[213]$_DFF_P_/D), hold 3.4 ps (u_ingest.state_filling$_SDFF_PN0_/SI)
   eco_swap: FF setup 255.6 ps (u_feedthrough.stage1_data[213]$_DFF_P_/D), hold 5.1 ps (u_engine.u_regfile.entry_data[549]$_DFF_P_/SI)

The remaining hold misses are scan inputs in functional mode at SS, where the port ``scan_in[7]`` reaches the first flop of its chain, ``u_ingest.state_filling``, by a bare wire (-6.1 ps), and ``scan_in[6]`` reaches ``u_ingest.kept_data[76]`` (-2.9 ps). Their minimum input delay of 0 counts from the mean clock arrival, which the extracted wires put at 419.1 ps at SS against 496.6 ps at global route. The capture flop sits 38.4 ps after it, where the port registers lay within 29.6 ps of the mean at global route, so hold repair saw these paths met with its margin and gave them no cell. The swaps find no cell on a bare wire to slow. The fix that follows is a larger hold margin for the scan inputs' port paths, or a hold cell at each scan input, ahead of the detailed route.

Sign-off of r39
---------------

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[4], scan_in[5], scan_in[6], scan_in[7]
   OPEN  slack        34 of 36 items passed
           fail hold/func/SS: -0.006081 ns (at least 0), scan_in[7] to u_ingest.state_filling$_SDFF_PN0_/SI; 2 of 22963 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 93.682 ps (at most 60), u_feedback.write_index[8]$_SDFF_PN0_/CLK; 10 of 10719 pins over
   FAIL  record       15 of 16 items passed
           fail excepted_endpoints: 204, recorded as 192 (within 0.02)
   SIGNOFF FAIL tomball_snd (not signed off): 26 passed; failed: clocks, electrical, record; open: slack

Setup passes at every corner in both modes (+10.1 ps at SS, on the register-file bypass), and so do data slew, capacitance, port skew (45.5 ps at SS), DRC, LVS, routing, IR drop (1.74% on VDD), power (64.5 mW), gate simulation, equivalence, crossings and the record of every other figure. The project's own checks pass: four-state reset, scan shift through all 16 chains of the final netlist, feedthrough (513 bits, two registers each) and the Vt mix.

Port buffers and hold at the scan inputs. On r39's databases the port net ``scan_in[7]`` carries both its input buffer ``input10329`` and the first flop's scan input, from the clock-tree stage on, and the input buffer's output net has no load (the RSZ-0104 warnings of one-pin nets at every repair). The restitch of the chains after the tree started each chain on the port net instead of the net of its old head. Where the first flop was then fed through a hold cell, the port check counts that cell as the buffer, and four chains had none. The same bare port wires carry the two hold misses, which met the last hold pass's 10 ps at global route and came out 16 ps worse once extracted. Commit 43fb922 starts each chain on the net of its old head, behind the input buffer, and c9ee865 gives the scan inputs 20 ps more in the last hold pass.

Clock-pin slew. The ten pins over the limit are FIFO registers (``fb_tvalid``, ``fb_tlast``, ``queue_head``, ``entry_valid``, ``write_index[8]``, ``committed[3]``) on the net of ``wire11794``, a BUFx16f that the wire repair of the tree put at (103.6, 176.9) um, 149 um west of ``write_index[8]``. They are port registers, which the alignment after the tree moves from a late leaf up to the leaf buffer's input net. Commit 082b475 makes such a move only where the new net's driver lies within 30 um of the register.

Record. The changed RTL adds crossings, so the excepted endpoints rose from 192 to 204. They are renewed from r39's database with ``signoff run --only exceptions --record``.

Not run: the fixes 43fb922, c9ee865 and 082b475 have not been routed or signed off.

Trial r40
---------

Trial r40 ran placement, the clock tree and global route of 082b475 (with 43fb922 and c9ee865) in another clone from r39's synthesis. On its clock-tree database each scan port net loads only its input buffer, ``u_feedback.write_index[8]`` is clocked from a leaf buffer about 7 um away, and 5 port registers moved up a level where r39 moved 15. The clock tree met setup (+24.5 ps) and hold (+13.6 ps), and global route ended with setup +22.9 ps, every register-file group positive (bypass +21.6 ps), hold +10.5 ps and no slew pin. Not run: its detailed route, extraction and sign-off, so the scan-input hold and the clock-pin slew are not yet measured on these fixes.
