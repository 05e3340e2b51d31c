r07: registered sums, sparser straps and a balanced clock tree
================================================================

The flow from synthesis at commit 1fadf97: the channel store's sums registered ahead of the SRAM write (the fix of r06), M5 and M6 straps at 10.8 um, and more global-route capacity held back on M2 and M3. Synthesis gave 24,707 um2 (24,197 before) and a core of 252.720 x 194.400 um at 52% (250.992 x 192.240 before). Placement met setup by 156.1 ps with ideal clocks, at 52.7% of the core.

The stock tree of the previous runs (commit 1fadf97, ``flow/cts.tcl`` unchanged) needed 19,552 hold buffers. The flops' clock arrivals at FF, with the placement estimates:

.. code-block:: text

   arrival (ps)   flops
   275-325          503
   350-425         8738
   450-525         1147   (the channel store's update and write gates)
   600-625           36   (two ungated leaves beside the FIFO macros)

   u_feedback.g_macro[2]: clkbuf_3_5_0_clk_regs/Y -> u_macro/clk  188.9 ps of wire
   hold at FF before repair: 3,478 endpoints, WNS -372.3 ps, TNS -162,477 ps

Two causes were read from the paths. The ungated registers sat about 100 ps ahead of the gated branches, so that every path from one to the other needed buffers. The SRAMs, hung on the input net of the nearest ungated leaf buffer, loaded trunk nets 20 to 80 um away with 25 fF each, and were clocked up to 190 ps late instead of ahead, so their inputs needed hold buffers as well (957 endpoints). Building the tree with ``-balance_levels`` gave the same port-register and hold figures to the last digit (-372.345 ps, -162,476.844 ps), so the option changed nothing here.

The fix, commit e7ff155, adds three steps after the tree is built (``flow/clock_balance.tcl``, ``flow/cts.tcl``, ``flow/port_clocks.tcl``). Leaf nets far below the mean arrival get delay buffers ahead of their driver, and leaves far above it move their driver up a level. Each SRAM gets a buffer of its own beside its clock pin, fed from the ungated net whose arrival is nearest to the mean less 100 ps. Port alignment moves a clock gate's input up a level where the late registers sit behind it, instead of moving the registers onto the gate's output.

.. code-block:: text

   leaf clocks: 193 delay buffers, 171 drivers raised, leaves 459.6 to 583.0 ps, mean 487.4 ps
   u_store.g_macro\[2\].u_sram.u_macro clocked from clknet_leaf_47_clk, 389.0 ps for 387.4 ps, 42.0 um away
   port registers: 85 clock delay buffers, 101 registers moved up one tree level
   port registers: at most 51.1 ps from the mean of 509.0 ps

.. list-table::
   :header-rows: 1

   * - tree (same placement)
     - hold endpoints
     - hold WNS / TNS before repair (ps)
     - hold buffers
     - SRAM input endpoints
     - port registers from the mean (SS)
   * - stock tree, SRAMs at the nearest leaf input
     - 3,478
     - -372.3 / -162,477
     - 19,552
     - 957 (TNS -27,655)
     - 70.2
   * - balanced leaves, SRAM taps by arrival with their own buffers
     - 3,504
     - -158.3 / -66,322
     - 11,539
     - 642 (TNS -6,267)
     - 51.1

After repair the tree meets setup by 71.8 ps (SS, placement estimates) and hold by 3.8 ps (FF), with 102,666 cells at 55.2% of the core. The remaining hold endpoints are mostly the channel store's update registers behind the late gated branch, and scan paths between runs of different leaves.

Left open: 63 FIFO output registers (``fb_tdata``) stay 51 ps after the mean, behind a clock gate whose input could not move further up; sign-off holds port registers to 50 ps. A first try that moved late registers straight onto a clock gate's output put 63 flops on one ICGx1 and left them 177 ps late; that version was not kept.
