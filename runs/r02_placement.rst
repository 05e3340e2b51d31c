r02: global placement on the designed floorplan
===============================================

The full netlist with scan flops on the floorplan of the floorplan document, power grid to M9, timing-driven global placement, port buffers, repair of slew and capacitance, and legalization (``make place``, commit b82c35c). Timing is at SS in functional mode with ideal clocks and the placer's wire estimates.

.. code-block:: text

   group                   WNS          TNS  failing  worst path
   clk                   153.1          0.0        0  ft_in_valid -> u_feedthrough.stage1_valid/D
   path delay            800.1          0.0        0  u_registers.engine_busy_level/QN -> u_registers.u_engine_busy_sync.first_stage/D
   pclk                 4662.7          0.0        0  apb_paddr[8] -> u_registers.prdata[8]/D
   regfile_bypass        131.1          0.0        0  u_engine.u_sequencer.write_addr[6]/QN -> u_engine.u_vectoring.input_y[5]/D
   regfile_read          146.6          0.0        0  u_engine.u_sequencer.read_addr[2]/QN -> u_engine.u_rotation_real.input_y[4]/D
   regfile_write         358.1          0.0        0  u_engine.u_rotation_imaginary.out_x[14]/QN -> u_engine.u_regfile.entry_data[464]/D

   hold: worst 11.9 ps, total 0.0 ps
   electrical: 0 slew, 0 capacitance, 0 fanout violations
   utilization: 52.8% of the core (25458 um2 of 48251 um2)
   cells: 87097 main Vt, 0 speed Vt

Every group meets the 1.0 ns clock with at least 131 ps to spare, without SLVT cells, so no RTL change was needed for timing before the clock tree. The register-file read, address register to CORDIC input register through the 48:1 select and the bypass, arrives at 794 ps. A global-route estimate on an earlier placement of the same netlist found no overflow and 19.4% of the routing resources in use (M2 33%, M3 29%, M6 21%).

The picture (``r02_placement.png``) colours the cells by unit: the register file (red) at the centre-west of the engine band, the vectoring pipeline (blue) and the rotation pipelines (cyan, green) around it, the quantizer (purple) below the FIFO, the channel store (orange) in channels A and B, and the two feedthrough stages (olive) in the west and east strips.

Not checked in this run: hold with a clock tree, the FF corner, extracted parasitics and routing.
