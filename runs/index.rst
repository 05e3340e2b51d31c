Runs
====

Each row is one run of the flow or of sign-off. Slack figures are in ps at SS, 0.63 V, 100 C with 5% derates and 30 ps setup uncertainty, unless a row says otherwise. Runs before routing use the placer's wire estimates, and every figure rests on the abstract fakeram views, so the SRAM paths are estimates. A record of each run that decided something is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - wall time
     - record
   * - r01
     - b82c35c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 24,197 (cells 10,216, macros 13,981)
     - 
     - ``r01_trial_synthesis.rst``
   * - r02
     - b82c35c
     - global placement
     - +153.1
     - 0
     - +11.9 (ideal clocks)
     - none (estimate)
     - 
     - 25,458 of a 48,251 core (52.8%)
     - 
     - ``r02_placement.rst``
   * - r03
     - b3e5ca6
     - clock tree and repair
     - +51.1
     - 0
     - +12.6 (SS and FF)
     - 
     - 
     - 27,091 (56.1%); 106,452 cells
     - 
     - ``r03_clock_tree.rst``
   * - r03 (port alignment)
     - ba6a88d
     - clock tree and repair
     - +38.5
     - 0
     - +11.7 (SS and FF)
     - 
     - 
     - 27,156 (56.3%); 107,354 cells
     - 
     - ``r03_clock_tree.rst``
   * - r04
     - b3e5ca6
     - global route
     - -6.4
     - -10.6
     - +6.1 (SS and FF)
     - none
     - 
     - 27,352 (56.7%); 109,002 cells
     - 
     - ``r04_global_route.rst``
   * - r05
     - b3e5ca6 (flow), 108bd03 (record)
     - detailed route, stopped in the fourth iteration
     - 
     - 
     - 
     - none
     - 1,721 after three iterations
     - 
     - 
     - ``r05_detailed_route.rst``
   * - r03 (chains by leaf clock)
     - 03e54ce
     - clock tree and repair
     - -3.3
     - -3.3
     - +11.8 (SS and FF)
     - 
     - 
     - 26,844 (55.6%); 102,961 cells
     - 
     - ``r03_clock_tree.rst``
   * - r06
     - 03e54ce
     - global route
     - -48.0
     - -236.8
     - +1.1 (SS and FF)
     - none
     - 
     - 27,080 (56.1%); 104,938 cells
     - 
     - ``r06_global_route_fourth_tree.rst``
   * - r07
     - 1fadf97 (stock tree), e7ff155 (balanced tree)
     - clock tree and repair
     - +71.8
     - 0
     - +3.8 (SS and FF)
     - 
     - 
     - 27,113 (55.2%); 102,666 cells; 11,539 hold buffers (19,552 with the stock tree)
     - 
     - ``r07_balanced_tree.rst``
   * - r08
     - e74a0a0
     - global route, setup repair only
     - +57.3
     - 0
     - -88.4 (FF, repaired in the eco stage)
     - none (23.5% usage)
     - 
     - 27,196 (55.4%); 102,972 cells
     - 
     - ``r08_route.rst``
   * - r08 (detailed route)
     - e74a0a0
     - detailed route, 12 threads
     - 
     - 
     - 
     - 
     - none after seven iterations (16,276 after the first)
     - 727,442 um of wire, 948,142 vias; 137,339 fillers
     - 
     - ``r08_route.rst``
   * - r09
     - e74a0a0 (finish from the detailed route, no eco stage)
     - whole sign-off run, both modes, SS, TT and FF, extracted
     - +38.4 (SS)
     - 0
     - -56.5 (FF), -28.7 (SS)
     - 
     - 0 (router and deck)
     - 13,039 um2 of cells, 55.4%; SIGNOFF FAIL: rtl, slack, clocks, electrical
     - 
     - ``r09_signoff.rst``
   * - r10
     - 8a25be2
     - eco stage on the routed database: repair done, incremental global route not finished
     - 
     - 
     - 816 hold endpoints repaired with 2,608 buffers (before rerouting)
     - 
     - 
     - 
     - 
     - ``r10_eco_trial.rst``
   * - r11
     - e74a0a0 netlist; trial synthesis in a scratch folder
     - sign-off's rtl check alone: ``[[retimed]]`` entries, kept registers, ``-keepdc`` with flat naming
     - 
     - 
     - 
     - 
     - 
     - last trial passes the check; 77,675 cells against 88,809 (not adopted)
     - 
     - ``r11_rtl_check_trials.rst``
   * - r12
     - 2b40861, 8c8fad6 (scratch copies of the eco stage)
     - eco stage on r08's routed database, up to the global route of the changed nets
     - 
     - 
     - 814 hold endpoints repaired with 982 cells (2,909 with buffers alone)
     - none with delay cells; 934 gcells over with buffers alone
     - 
     - 
     - 
     - ``r12_eco_trials.rst``
   * - r13 (clock tree)
     - a2f92c6, clean checkout
     - synthesis to clock tree and repair
     - +84.4
     - 0
     - +3.3 (SS and FF)
     - 
     - 
     - 27,145 (55.3%); 103,006 cells; 11,786 hold buffers; 46 leaf splits
     - 
     - ``r13_clean_run.rst``
   * - r13 (global route)
     - a2f92c6, clean checkout
     - global route, setup repair only
     - +24.5
     - 0
     - -73.6 (FF, repaired in the eco stage)
     - none (23.4% usage)
     - 
     - 27,222 (55.4%); 103,286 cells
     - 
     - ``r13_clean_run.rst``
   * - r13 (detailed route)
     - a2f92c6, clean checkout
     - detailed route, 12 threads, 2 h 33 min
     - 
     - 
     - 
     - 
     - none after seven iterations (15,863 after the first)
     - 726,440 um of wire, 948,705 vias
     - 
     - ``r13_clean_run.rst``
   * - r13 (sign-off)
     - a2f92c6, eco stage of bb6e6a8 stopped, finish from the detailed route
     - whole sign-off run, both modes, SS, TT and FF, extracted
     - +40.8 (SS)
     - 0
     - -66.3 (FF), -41.9 (SS)
     - 
     - 0 (router and deck)
     - 13,065 um2 of cells, 55.4%; SIGNOFF FAIL: clocks (port skew), slack (hold), electrical, rtl
     - 
     - ``r13_clean_run.rst``
   * - r14
     - 970acb9
     - eco stage on r13's routed database, scratch: repair, then the first pass of the detailed route
     - 
     - 
     - 
     - 0 (changed nets)
     - 2,708,313 after the first pass, from wires misread after extraction
     - 
     - 
     - ``r14_eco_route_trials.rst``
   * - r15
     - 7ccce96
     - clean clone, clock tree to detailed route; the eco route stopped in its third pass (DRT-1231)
     - +32.9 (global route)
     - 0
     - -81.7 (global route, repaired at the eco stage)
     - 0
     - 0 (router, route stage)
     - 
     - 
     - ``r15_clean_run.rst``
   * - r16
     - 12daaea
     - clean clone, eco stage with every net routed again: the route converged to 0 violations, then filler placement stopped (DPL-0050) and the route was lost
     - 
     - 
     - 
     - 0 (changed nets)
     - 0 (router, eco stage, not saved)
     - 
     - 
     - ``r16_eco_full_route.rst``
   * - r17
     - 7b27f0b
     - scratch clone, the register-check synthesis of r11 through placement; flop names follow the flat nets, so the flow's name patterns miss 69 registers
     - +82.0 (placement)
     - 0
     - +11.4 (placement)
     - 
     - 
     - 24,695 (placement, core 246.240 x 190.080 um)
     - 
     - ``r17_synthesis_trial.rst``
   * - r18
     - 7b27f0b
     - scratch, r15's clock tree: hold repaired at global route, then a new global route; not adopted
     - -35.7 (global route)
     - -254.2
     - -33.3 (global route)
     - 0
     - 
     - 27,473 (global route)
     - 
     - ``r18_hold_at_global_route.rst``
   * - r19
     - 3f1fea3
     - clean clone, the eco route of r16 again with fillers of both flavours, then GDS, hand-off, the whole sign-off and the own checks: setup fails at SS on the eco's hold cells, hold and port skew pass
     - -112.3 (sign-off, SS)
     - -5,358
     - +7.0 (sign-off, FF)
     - 
     - 0 (router, eco stage; DRC 0)
     - 27,159 (cells 13,178, macros 13,981)
     - 
     - ``r19_eco_route.rst``
   * - r20
     - 486845b
     - scratch clone, synthesis that keeps every register, through placement and the early sign-off; the rtl check passes on its floorplan database
     - +133.2 (placement)
     - 0
     - +11.4 (placement)
     - 
     - 
     - 25,979 (placement)
     - 
     - ``r20_register_check_synthesis.rst``
   * - r21
     - 47298fe
     - clean clone on a new machine, ``make signoff`` from an empty build folder; the detailed route converged, then fill stopped (DPL-0050) and the route was lost
     - -30.4 (global route)
     - -157.2
     - -78.6 (global route, repaired at the eco stage)
     - 0
     - 0 (router, route stage, not saved)
     - 27,478 (global route)
     - 
     - ``r21_clean_machine.rst``
   * - r22
     - 47298fe, with the clock gates sized
     - scratch clone, r21's placement through the clock tree and global route with each clock gate sized for its load; adopted
     - +28.4 (global route)
     - 0
     - -56.0 (global route, repaired at the eco stage)
     - 0
     - 
     - 27,278 (global route)
     - 
     - ``r22_clock_gate_sizing.rst``
   * - r23
     - d0aa2ca
     - r21's clone, ``make signoff`` again from the clock tree with the clock gates sized and the fill fixed, through GDS, hand-off, the whole sign-off and the own checks; the register check passes, setup misses by 5.3 ps at SS on three feedthrough inputs and four pins exceed the slew limit at SS
     - -5.3 (sign-off, SS)
     - -6.8
     - +7.3 (sign-off, FF)
     - 0
     - 0 (router, eco stage; DRC 0)
     - 27,140 (cells 13,159, macros 13,981)
     - 
     - ``r23_clock_gates_routed.rst``
   * - r24
     - 33209a0
     - r21's clone, ``make signoff`` again with the eco swap stage after r23's eco route: 26 cells swapped to SLVT, then finish, GDS, hand-off, the whole sign-off (SIGNOFF OPEN, 28 checks passed) and the own checks; one pin 0.7 ps over the slew limit at SS
     - +10.2 (sign-off, SS)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0 (router, eco stage; DRC 0)
     - 27,140 (cells 13,159, macros 13,981)
     - 
     - ``r24_eco_swap.rst``
   * - r25
     - 5d0232a, then 20f18fb from the global route
     - fresh clone, empty build folder, ``make signoff`` with one detailed route: input registers clocked early, slew, setup and hold repaired at global route at SS, TT and FF, Vt swaps on the routed block; the first hold repair on live global-route parasitics was stopped; sign-off FAIL with 26 checks passed: slew on 20 pins and capacitance on 2 after the hold cells were legalized, one input register 53.5 ps from the mean, clock-pin slew 62.5 ps at TT, cell area against the record
     - +9.3 (sign-off, SS)
     - 0
     - +0.5 (sign-off, FF)
     - 0
     - 0 (router; DRC 0)
     - 28,064 (cells 14,083, macros 13,981)
     - 5 h 8 min to the end of sign-off, 2 h 29 min of it in the detailed route
     - ``r25_one_route.rst``
   * - r26
     - 4ca7f5b (started at a335e3f, which differs in documents only)
     - fresh clone, empty build folder, ``make global_route`` with r25's fixes; slew and the register-file read recovered, input registers still up to 53.3 ps ahead of the mean, feedthrough inputs -23.5 ps at global route
     - -23.5 (global route)
     - -128.6
     - -1.5 (global route)
     - 0
     - 
     - 28,287 (global route)
     - 1 h 1 min to global route
     - ``r26_global_route.rst``
   * - r27
     - 0286362 (placement of r26, 4ca7f5b, whose inputs are unchanged)
     - clock tree and global route only, to judge the port-register alignment; it converges in two rounds with every port register within 22 ps of the mean at the clock-tree stage
     - +49.8 (clock tree)
     - 0.0
     - +12.6 (clock tree)
     - 
     - 
     - 27,211 (clock tree)
     - 20 min for the clock tree
     - ``r27_port_alignment.rst``
   * - r28
     - 1d163be
     - sign-off, from an empty build folder; SIGNOFF FAIL, 26 checks passed, on 2 pins over the slew limit and on pending rows that it closed
     - +9.9
     - 0.0
     - +5.3 (FF)
     - 0
     - 0
     - 13,396 cells, 105,092 placed
     - 5 h 5 min, detailed route 2 h 48 min
     - ``r28_scan_hold_margin.rst``
   * - r29
     - 1d163be with the input window of -30 to -10 ps (placement of r28)
     - clock tree and global route only, 3 threads, to judge the input-register window; setup met at global route, input registers up to 34.8 ps ahead
     - +15.7 (global route)
     - 0.0
     - -15.1 (global route)
     - 0
     - 
     - 27,478 (global route)
     - 29 min for the clock tree, 38 min for global route
     - ``r29_input_window.rst``
   * - r30
     - 5549130 with a region adjustment on M2 and M4 in the south margin (clock tree of r29)
     - global route only, 4 threads; 47 nets still run in the margin
     - +3.3 (global route)
     - 0.0
     - +0.4 (global route)
     - 0
     - 
     - 27,555 (global route)
     - 34 min for global route
     - ``r30_die_margin.rst``
   * - r31
     - 5549130 with routing obstructions on M2 and M4 in the south and north margins (clock tree of r29)
     - global route only, 8 threads; no net runs in the margin
     - -56.9 (global route, one endpoint)
     - -56.9
     - -5.4 (global route)
     - 0
     - 
     - 27,661 (global route)
     - 35 min for global route
     - ``r30_die_margin.rst``
   * - r32
     - a590f33
     - sign-off, from an empty build folder; SIGNOFF FAIL, 27 checks passed, on hold at one scan input and on the slew row that it closed
     - +10.0
     - 0.0
     - -7.8 (FF)
     - 0
     - 0
     - 13,504 cells, 105,564 placed
     - 4 h 47 min, detailed route 2 h 33 min
     - ``r32_clean_run.rst``
   * - r33
     - a0c65e3's global-route stage in a clone of a590f33 (clock tree of r32)
     - global route only, 4 threads; a last hold pass on the final route took 6 cells
     - -56.9 (global route, one endpoint)
     - -56.9
     - +10.1 (global route)
     - 0
     - 
     - 27,661 (global route)
     - 46 min for global route
     - ``r32_clean_run.rst``
   * - r34
     - 289541c with a routed hold repair script outside the flow (swapped database of r32)
     - detailed route of 11 delay cells on the routed block, 6 threads; stopped after the first pass with 1,372 violations
     - 
     - 
     - 
     - 
     - 1,372 (router, first pass)
     - 
     - 1 h 19 min for the first pass, 37.8 GB
     - ``r32_clean_run.rst``
   * - r35
     - 53d66e2 (first attempt 4f99bc5, stopped at placement on a scan chain ending in two synchronizer first stages, fixed in a688fac)
     - global route, from an empty build folder; the incremental route after the last repairs had not ended after 162 minutes and was stopped, so no detailed route and no sign-off
     - +19.5 (clock tree)
     - 0.0 (clock tree)
     - +13.4 (clock tree)
     - 0 (before the incremental pass)
     - 
     - 27,221 (clock tree)
     - synthesis to clock tree 39 min; global route stopped
     - ``r35_reset_change.rst``
   * - r36
     - 53d66e2 without the last hold pass on the final global route, from r35's clock tree
     - global route only, 4 threads; the same incremental route ended after 48 minutes with long detours
     - -146.1 (global route, ``fb_tlast``)
     - -842.3
     - -38.2 (global route)
     - 0 (before the incremental pass)
     - 
     - 27,631 (global route)
     - 93 min for global route
     - ``r35_reset_change.rst``
   * - r37
     - 53d66e2 with a full global route in place of the incremental one after the last repairs, from r35's clock tree
     - global route only, 6 threads; the route after the repairs was still in the maze router after more than 25 minutes and was stopped
     - 
     - 
     - 
     - 0 (before the last route)
     - 
     - 
     - stopped
     - ``r35_reset_change.rst``
   * - r38
     - 4a56878, from r35's placement
     - global route, 8 threads; SRAM clock branches, every macro 76.1 to 94.0 ps ahead of the mean at SS; the final route ended normally, with the register-file bypass at -71.2 ps after the hold cells were legalized
     - -71.2 (global route, ``regfile_bypass``; +24.5 at the clock tree)
     - -1043.5
     - +10.2 (global route)
     - 0
     - 
     - 27,358 (global route)
     - clock tree 26 min, global route 40 min
     - ``r38_sram_clock_branches.rst``
   * - r39
     - 4a56878 to the clock tree, 36a32e3 from global route (stopped once at 4a56878 when it matched r38, then started again), record figures of f9984a7's bench and synthesis
     - sign-off, from an empty build folder; SIGNOFF FAIL with 26 checks passed: hold at two scan inputs, four scan inputs without a port buffer, clock-pin slew at TT on 10 FIFO registers, and the excepted-endpoint record
     - +10.1 (sign-off, SS); +23.3 at global route
     - 0.0
     - -6.1 (sign-off, SS, ``scan_in[7]``); +2.5 at TT, +5.1 at FF
     - 0
     - 0 (router), 0 (deck)
     - 13,202 cells and 13,981 macros, 55.7%
     - about 4 h 55 min of stage time, detailed route 2 h 28 min at 38.5 GB
     - ``r38_sram_clock_branches.rst``
   * - r40
     - 082b475, from r39's synthesis (placement again at 6 threads)
     - global route, 8 threads; the chains start behind the scan ports' input buffers, FIFO registers stay on their own leaf, the scan inputs get 20 ps more in the last hold pass; not routed in detail
     - +22.9 (global route)
     - 0.0
     - +10.5 (global route)
     - 0
     - 
     - 27,418 (global route)
     - clock tree and global route about 75 min
     - ``r38_sram_clock_branches.rst``
   * - r41
     - e961575 (sign-off again at b5a5fdf, with the pending rows removed)
     - sign-off, from an empty build folder; SIGNOFF PASS at b5a5fdf. At e961575 sign-off failed only on the three pending rows, under which nothing failed
     - +13.4 (sign-off, SS); +22.9 at global route
     - 0.0
     - +3.3 (sign-off, FF); +18.1 at SS, +10.0 at TT
     - 0
     - 0 (router), 0 (deck)
     - 13,262 cells and 13,981 macros, 55.8%
     - about 4 h 24 min of stage time, then 28 min of sign-off; detailed route 2 h 29 min at 38.0 GB
     - ``r41_clean_run.rst``
   * - r42
     - 74acd73
     - sign-off, from an empty build folder on a new machine; SIGNOFF PASS in the one make signoff, every figure equal to r41's
     - +13.4 (sign-off, SS); +22.9 at global route
     - 0.0
     - +3.3 (sign-off, FF); +18.1 at SS, +10.0 at TT
     - 0
     - 0 (router), 0 (deck)
     - 13,262 cells and 13,981 macros, 55.8%
     - 3 h 3 min in all: 2 h 35 min of stage time, 21 min of sign-off, 7 min of own checks; detailed route 1 h 33 min at 38.7 GB
     - ``r42_repeat.rst``
