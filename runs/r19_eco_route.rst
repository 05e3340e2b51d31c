r19: the eco route of the whole block, finished
===============================================

Run r19 is ``make signoff`` in the clean clone at commit 3f1fea3, which writes the routed database ahead of fill and places fillers of both flavours (run r16). Make started from the eco route, since the repair's inputs were unchanged, and read r16's repair database.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16204.
   [INFO DRT-0199]   Number of violations = 1700.
   [INFO DRT-0199]   Number of violations = 925.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 27:19:16, elapsed time = 02:32:56, memory = 32607.83 (MB), peak = 37538.60 (MB)
   [INFO DPL-0001] Placed 137062 filler instances.

The route has 724,362 um of wire and 956,847 vias. The finish stage's own report, on wires extracted in its session at SS, is the first timing of a repaired layout:

.. code-block:: text

   group                   WNS          TNS  failing  worst path
   clk                  -112.3      -5318.3       83  u_store.fetch_symbol[2]$_DFF_P_/QN -> u_store.stored_word[2][230]$_SDFF_PP0_/D
   regfile_bypass         60.9          0.0        0  u_engine.u_sequencer.write_addr[1]$_SDFFCE_PP0P_/QN -> u_engine.u_rotation_real.input_y[9]$_DFF_P_/D
   regfile_read           74.9          0.0        0  u_engine.u_sequencer.read_addr[2]$_DFFE_PP_/QN -> u_engine.u_rotation_imaginary.input_x[4]$_DFF_P_/D
   regfile_write         203.6          0.0        0  u_engine.u_rotation_imaginary.out_x[3]$_DFF_P_/QN -> u_engine.u_regfile.entry_data[561]$_DFF_P_/D
   hold: worst -26.2 ps, total -245.1 ps
   electrical: 13 slew, 0 capacitance, uncounted fanout violations

The eco stage's hold repair broke setup. On the worst path, three of its delay cells (HB4xp67) sit on the store's fetch-select net ahead of the buffer tree that fans it out to the stored words, one of them driving five loads (20.5 fF) with a 286 ps slew. The repair judged setup on the route stage's SPEF, where the new nets have no parasitics, and the new cells were legalized away from their nets. The 44 hold cells on the ten worst paths of the report are all of this kind.

Sign-off
--------

``make signoff`` went on through hand-off, ``signoff run`` (14 jobs) and the project's own checks. The clean clone's build folder held the stages before the eco route from runs r13, r15 and r16, each rebuilt by make only when its inputs' content had changed.

.. code-block:: text

   fail setup/func/SS: -0.11231 ns (at least 0), u_store.fetch_symbol[2]$_DFF_P_/QN to u_store.stored_word[2][230]$_SDFF_PP0_/D; 90 of 22789 endpoints miss, by 5.358 ns in all
   fail pending/hold/*: nothing fails under the pending row tomball_snd:slack:hold/*: remove the row
   fail pending/port_skew/*: nothing fails under the pending row tomball_snd:clocks:port_skew/*: remove the row
   fail slew/func/SS: 13 pins over; worst place7820/A 0.3879 ns (at most 0.32), place7817/A 0.3879 ns (at most 0.32)
   fail registers: 2327 of 10656 registers' next states differ from the RTL
   SIGNOFF FAIL tomball_snd (not signed off): 24 passed; failed: slack, clocks, record; open: rtl, electrical

The eco stage cleared hold at every corner and brought every port register within 39.1 ps of the mean clock arrival at SS (33.9 at FF). Setup at SS and the slew at SS now fail on its hold cells. The record check failed because the slack figures moved. The own checks passed: four-state reset, scan shift through all 16 chains of the final netlist, feedthrough latency, Vt mix and the timing report.

.. list-table:: Sign-off figures against r13 (ps unless stated)
   :header-rows: 1

   * - figure
     - r13 (no eco repair)
     - r19
   * - setup slack at SS, TT, FF
     - +40.8, +175.6, +219.7
     - -112.3, +130.6, +193.4
   * - hold slack at SS, TT, FF
     - -41.9, -51.0, -66.3
     - +8.9, +17.7, +7.0
   * - port registers from the mean at SS (limit 50)
     - 81.1
     - 39.1
   * - data slew violations at SS, TT, FF
     - 22, 3, 1
     - 13, 2, 1
   * - register-file read, bypass, write setup at SS
     - +40.8, +87.4, +168.7
     - +74.9, +60.9, +203.6
   * - register-file read, bypass, write hold at FF
     - +15.5, +41.1, +7.8
     - +18.3, +43.7, +14.1
   * - cells placed (fillers aside)
     - 103,286
     - 104,485
   * - wire length
     - 726,440 um
     - 724,362 um
   * - IR drop, power (estimates)
     - 1.93%, 63.7 mW
     - 1.95%, 63.7 mW
   * - DRC, LVS, routing
     - pass
     - pass

Fix
---

The eco repair reads parasitics only from the route stage's SPEF, so a net that the repair creates has none: its cells are timed as if they drove bare pins. The eco stage now estimates every net from placement first and then reads the SPEF on top, so that routed nets keep their extracted values and new nets get a wire estimate. Run again on r15's routed database, in a scratch folder on 4 threads, the repair then reported setup at +3.75 ps and hold at +10.09 ps at SS on those parasitics (TT and FF also met), and a separate timing session on the repaired database put the worst fetch-select path at +41.9 ps, where a BUFx2 now drives the five loads that an HB4xp67 had driven. That repair has not been routed, so its effect after routing is not measured.
