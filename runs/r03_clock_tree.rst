r03: clock tree and timing repair
=================================

The placed database of r02 through ``flow/cts.tcl`` at commit b3e5ca6: the SRAM clock pins taken off the tree, a tree of LVT buffers on M5, each SRAM hung on the input of its nearest ungated leaf buffer, the constraints read again with propagated clocks, then setup repair at SS and hold repair at FF with a 15 ps margin. Both corners were loaded, with placement wire estimates.

.. code-block:: text

   group                   WNS          TNS  failing  worst path
   clk                    51.1          0.0        0  u_store.update_sample[78]/QN -> u_store.g_macro[3].u_sram.u_macro/wd_in[238]
   regfile_bypass        120.7          0.0        0  u_engine.u_sequencer.write_addr[6]/QN -> u_engine.u_vectoring.input_y[5]/D
   regfile_read          108.2          0.0        0  u_engine.u_sequencer.read_addr[2]/QN -> u_engine.u_rotation_real.input_y[4]/D
   regfile_write         326.4          0.0        0  u_engine.u_rotation_imaginary.out_x[14]/QN -> u_engine.u_regfile.entry_data[428]/D
   hold: worst 12.6 ps
   utilization: 56.1% of the core
   cells: 106452 main Vt, 0 speed Vt

   report_clock_latency, SS, before repair
    357.99         network latency u_store.g_macro[0].u_sram.u_macro/clk
            627.89 network latency u_feedback.write_index[9]/CLK
   ---------------
    357.99  627.89 latency
            269.90 skew

Setup holds with 51 ps to spare, but the tree is far from balanced. Flop clock arrivals at SS spread from 457 ps (the ingest's beat counter) to 628 ps (the FIFO's write index), and the mean is 512 ps. Before repair 6,233 endpoints missed hold at FF by up to 150 ps: about half are scan inputs between neighbouring flops on branches of different latency, the rest are feedthrough and other port inputs, whose external minimum delay is 0 from the mean arrival, and FIFO SRAM inputs launched by flops on early branches. Hold repair inserted 18,089 buffers, and the cell count rose from 87,097 to 106,452.

The timing report (``scripts/timing_report.tcl``) found the port registers of ``clk`` up to 66 ps (SS) and 69 ps (FF) from the mean arrival, against sign-off's limit of 50 ps, so this tree fails the clock check.

Fixes that followed:

* ``flow/port_clocks.tcl`` moves port registers towards the mean after the tree: a delay buffer on the clock of early registers and a move up one tree level for late ones, in up to four rounds. On the same placement it brought them within 45 ps of the mean.
* Hold repair may now add buffers up to 40% of the instances; with the port registers moved, the stock 20% ran out (RSZ-0060) at 18,882 buffers.

The cause left open is the tree itself: the builder balances about 200 gated branches and the ungated registers coarsely, and a balanced tree would remove most of the hold buffers.

A third tree tried a different SRAM clock tap: each macro took the ungated tree net whose arrival was nearest to the flops' mean arrival less 50 ps, weighed against the wire to it. The taps landed 442 to 481 ps against a target of 444 ps, but the result was worse than the nearest-leaf tap of the second tree, so the change was not kept:

.. list-table::
   :header-rows: 1

   * - SRAM clock tap
     - setup WNS
     - hold WNS
     - hold buffers
   * - input of the nearest ungated leaf (second tree)
     - +38.5
     - +11.7
     - 18,918
   * - ungated net nearest to the mean less 50 ps (third tree)
     - -12.3 (channel-store write data)
     - -5.6
     - 21,990

The write data of the channel store come from registers whose own clocks vary by branch, so one target taken from the mean suits neither their setup nor their hold. A tap chosen per macro from the arrivals of the registers that feed it is the better next step.

A fourth tree (commit 03e54ce) restitched the scan chains after the tree: each chain keeps its flops, now in runs that share a leaf clock net, the runs ordered from west to east (1,580 runs over 16 chains). On the same placement:

.. list-table::
   :header-rows: 1

   * - tree
     - hold endpoints before repair
     - hold buffers
     - cells
     - setup WNS
     - hold WNS
     - port registers from the mean, SS / FF
   * - second (port alignment)
     - 6,376
     - 18,918
     - 107,354
     - +38.5
     - +11.7
     - 51.9 / 36.8
   * - fourth (port alignment, chains by leaf clock)
     - 3,157
     - 14,447
     - 102,961
     - -3.3 (one channel-store write-data pin)
     - +11.8
     - 48.9 / 36.8

The shift simulation passes on the restitched netlist (16 chains, 9,596 flops). The one setup miss is again on an SRAM write-data pin of the channel store, and is left to repair at global route.
