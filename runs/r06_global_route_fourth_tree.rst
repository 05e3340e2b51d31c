r06: global routing of the fourth tree, and the SRAM write-data path
=====================================================================

The fourth clock tree of r03 (port registers aligned, scan chains restitched by leaf clock; commit 03e54ce) through ``flow/global_route.tcl``, both corners loaded.

.. code-block:: text

   Total          5849773       1265028           21.63%             0 /  0 /  0

   group                   WNS          TNS  failing  worst path
   clk                   -48.0       -236.8       13  u_store.update_sample[48]/QN -> u_store.g_macro[3].u_sram.u_macro/wd_in[205]
   regfile_bypass        108.2          0.0        0  u_engine.u_sequencer.write_source[3]/QN -> u_engine.u_rotation_imaginary.input_y[3]/D
   regfile_read           69.5          0.0        0  u_engine.u_sequencer.read_addr[2]/QN -> u_engine.u_rotation_imaginary.input_y[11]/D
   regfile_write         263.7          0.0        0  u_engine.u_rotation_imaginary.out_x[14]/QN -> u_engine.u_regfile.entry_data[428]/D
   hold: worst 1.1 ps
   cells: 104753 main Vt, 185 speed Vt (0.2%)

Routing has no overflow, and every group but ``clk`` meets setup. Hold repair added 1,087 buffers, against 1,837 in r04. The 13 failing endpoints are all write-data pins of channel-store macro 3, and they fail by up to 48 ps, against 6.4 ps in r04.

The path runs from a sample register through the 16-bit accumulator add straight into the macro's write data, and the macro is clocked ahead of the registers, so the add and the SRAM's setup share less than one cycle. Two more SRAM clock taps were tried on the same placement, with the target taken from the registers that feed each macro (the earliest of them, then the median, less 50 ps). Both were stopped during repair: the median tap left -171 ps on the same pins, because the taps near the macros arrive 20 to 30 ps before the target, and the data registers arrive later still.

The clock tap alone cannot close this path. The fix is in the RTL: register the sums before the write, so that the write follows its read by three cycles, or four when it meets the next read. The next kept beat is at least four cycles after a read, and the one-cycle delay on a collision keeps the single port free, as the specification's rule already does for two cycles. That is an RTL change after freeze, with this run as its reason.

Not run: detailed routing of this database. It is kept in ``build/lead/be7`` of the build cache and can be routed from there.
