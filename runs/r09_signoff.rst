r09: first whole sign-off run
=============================

The detailed-route database of r08 (commit e74a0a0) through the finish stage, the GDS and the hand-off views, then ``signoff run signoff/tomball_snd.toml -j 12 --record`` in both modes at SS, TT and FF with extracted parasitics, then the project's own scripts. The eco stage, which repairs hold on the routed database, was written in this session but not run: the finish stage read the detailed-route database in its place. The finish stage of e74a0a0 crashed in OpenSTA's fanout check after extraction, once it had written the final database, netlist and DEF (fd13567 leaves that count to sign-off, and its finish stage ran through on the same database), and the FF hand-off session ended with an error after writing its view (41ad228).

.. code-block:: text

   SIGNOFF FAIL tomball_snd (not signed off): 25 passed; failed: rtl, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, record

   fail hold/func/FF: -0.056471 ns (at least 0), u_store.load_pair_held[0]$_DFFE_PP_/QN to u_store.load_data[199]$_DFF_P_/D;
     298 of 22775 endpoints miss, by 9.602 ns in all
   fail hold/func/SS: -0.028698 ns, u_store.write_word[1][11]$_DFF_P_/QN to u_store.load_data[84]$_DFF_P_/SI; 58 of 22775
   fail port_skew/func/SS/clk: 0.068432 ns (at most 0.05), u_registers.arm$_SDFF_PN0_/CLK at 0.4217, mean 0.4902;
     306 of 1224 port registers over
   fail slew/func/TT: 112.13 ps (at most 60), u_store.write_word[0][112]$_DFF_P_/CLK; 54 of 10629 pins over
   fail slew/func/SS: 22 pins over; worst place8879/A 0.3887 ns (at most 0.32)
   fail registers: 2327 of 10656 registers' next states differ from the RTL ... 49 registers of the RTL have no partner
     (u_engine.u_vectoring.g_iteration[17].stage_z[0], ...), 36 registers of the final netlist have no partner (_127779_, ...)

   PASS  lvs    7 of 7     (no device extraction on ASAP7; metal and vias traced to the cells' pins)
   PASS  drc    3 of 3     0 violations; 40,648 markers in 16 rules that stock blocks break too, not judged;
                           the deck ran on 104 of the die's 520 windows
   PASS  routing 6 of 6    0 router violations, 727,442 um of wire, 948,142 vias
   PASS  ir     2 of 2     1.95% (13.6 mV), fed over the 12 M9 pin shapes of each rail
   PASS  power  4 of 4     63.6 mW on the workload (macros 50.6 mW by power.macro_mw, an estimate)

.. list-table:: Figures of the run (ps unless stated)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, functional mode
     - +38.4
     - +180.5
     - +232.6
   * - hold slack
     - -28.7
     - -42.6
     - -56.5
   * - mean clock arrival of clk
     - 490.2
     - 368.5
     - 300.2
   * - port registers from the mean (limit 50)
     - 68.4
     - 63.4
     - 63.0

The own timing report on the same database and sign-off's parasitics (``scripts/timing_report.tcl``) gives the register-file groups:

.. code-block:: text

   SS                           setup       hold
     regfile_read                38.4       54.5
     regfile_bypass              70.6      121.2
     regfile_write              196.8       24.9
   FF
     regfile_read               456.4       22.8
     regfile_bypass             450.9       50.2
     regfile_write              555.5        8.3

Scan shift through all 16 chains (10,629 flops), the feedthrough check (513 bits, two registers each), the Vt mix (0% SLVT) and the four-state reset simulation pass on the final netlist. Coverage was 100% of lines and branches, mutants 29 of 30 and 19 of 20.

What the misses point at:

* Hold: the tree was repaired on placement estimates only, and the repair at global route was moved to the eco stage, which has not run. The misses sit on the channel store's load data, whose launching registers are clocked ahead of the SRAM-fed capture registers, and on port registers.
* Port skew and clock slew: the tree was aligned on placement estimates of M5 wires, and the extracted clock wires moved the port registers by up to 17 ps more. The write-gate branch of the channel store has a clock-pin slew of 112 ps at TT, from a leaf driver that balancing moved up a level onto a heavier net.
* RTL check: synthesis removes constant CORDIC stage bits and renames 36 registers; these need their names kept or entries under [[retimed]].
* Electrical: 22 data pins over the slew limit at SS, all behind two placement buffers (place8879, place9053).

``runs/signoff.csv`` holds the figures this run recorded.
