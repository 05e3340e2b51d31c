r04: global routing, and the logic checks before detailed routing
==================================================================

The r03 clock-tree database (first tree, before port alignment) through ``flow/global_route.tcl``: global routing on M2 to M7 with a 0.25 layer adjustment, then repair of design, setup and hold with global-route parasitics and an incremental reroute. Both corners were loaded.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              947469        333237           35.17%             0 /  0 /  0
   M3             1249536        388197           31.07%             0 /  0 /  0
   M4              960058        195553           20.37%             0 /  0 /  0
   M5             1050668        126693           12.06%             0 /  0 /  0
   M6              819807        190672           23.26%             0 /  0 /  0
   M7              822235         18750            2.28%             0 /  0 /  0
   Total          5849773       1253102           21.42%             0 /  0 /  0
   Total wirelength: 890501 um

   group                   WNS          TNS  failing  worst path
   clk                    -6.4        -10.6        2  u_store.update_sample[11]/QN -> u_store.g_macro[3].u_sram.u_macro/wd_in[15]
   regfile_bypass         75.7          0.0        0  u_engine.u_sequencer.write_source[3]/QN -> u_engine.u_rotation_imaginary.input_y[11]/D
   regfile_read           59.3          0.0        0  u_engine.u_sequencer.read_addr[0]/QN -> u_engine.u_rotation_imaginary.input_y[2]/D
   regfile_write         259.9          0.0        0  u_engine.u_rotation_imaginary.out_x[14]/QN -> u_engine.u_regfile.entry_data[428]/D
   hold: worst 6.1 ps
   utilization: 56.7% of the core
   cells: 108934 main Vt, 68 speed Vt (0.1%)

Routing has no overflow anywhere, and M2 and M3 are the busiest layers at a third of their tracks. Setup misses by 6.4 ps on two SRAM write-data inputs of the channel store. These macros are clocked one buffer stage ahead of the flops that feed them, and with global-route wires the write path from the accumulator register loses that stage. The register-file read keeps 59 ps. Hold repair added 1,837 buffers. Timing was close enough to start detailed routing.

Before detailed routing, sign-off's logic checks were run on this database in place of the final one (``--only size,structure,crossings,equiv,gatesim``): size, equiv and gatesim passed at once. structure found ``fb_tdata[63]`` constant and crossings found 46 crossings without an entry; after the allowance and the crossing entries in ``signoff/tomball_snd.toml`` both passed. Routing changes no logic, so these results carry over to the routed database unless its netlist differs.
