Floorplan, clocking and power
=============================

The floorplan follows the data flow. The sounding input and the feedthrough enter on the west edge, the channel store fills the south band, the engine sits in the middle band above it, and the feedback FIFO and its stream leave from the north-east. The scripts in ``flow/`` find every macro and pin by query and compute every coordinate from the sizes below, so the plan is rebuilt from the netlist alone.

Outline
-------

The core is sized from the synthesized scan netlist, with each flop counted at the area of its scan twin, and the eight macros, at 52% utilization and 1.3 wide to 1 tall. The first synthesis at ``USER_TONES`` = 6 gave these figures (run r01):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells with scan flops
     - 11,136.7 um2
   * - macros (4 x 33.25 x 84.0, 4 x 16.72 x 42.0)
     - 13,981.0 um2
   * - core at 52%
     - 250.992 x 192.240 um (48,251 um2)
   * - die, with a 2.16 um margin on each side
     - 255.312 x 196.560 um

The core width is a whole number of 0.432 um steps and the height a whole number of 2.16 um steps, and 2.16 um is a whole number of rows (0.27 um), sites (0.054 um) and M4 and M5 tracks (0.048 um). The outline was fixed at RTL freeze, with the netlist that followed the store's registered write data (commit 7094277): a core of 252.720 x 194.400 um and a die of 257.040 x 198.720 um. ``flow/config.tcl`` holds it, and the floorplan stage prints the utilization that the current netlist gives in it (52.2% for the synthesis of run r20, which keeps every RTL register).

Macros
------

.. list-table::
   :header-rows: 1

   * - macro
     - origin (um)
     - orientation
     - faces
   * - ``u_store.g_macro[0]`` (CS0)
     - 35.154, 2.160
     - MY
     - channel A
   * - ``u_store.g_macro[1]`` (CS1)
     - 92.394, 2.160
     - R0
     - channel A
   * - ``u_store.g_macro[2]`` (CS2)
     - 129.654, 2.160
     - MY
     - channel B
   * - ``u_store.g_macro[3]`` (CS3)
     - 186.894, 2.160
     - R0
     - channel B
   * - ``u_feedback.g_macro[0]`` to ``[3]``
     - 158.220, 186.948, 207.684, 236.412 at y 152.400
     - MY, R0, MY, R0
     - two 12 um channels

Fakeram pins lie on one vertical edge on M4, so each pair is turned to face a shared channel, where the accumulators and read registers of both macros sit. Channels A and B are 24 um wide. CS1 and CS2 stand back to back, 4 um apart. The south band is 84 um tall, which leaves 33 um strips on the west and east edges for the two feedthrough stages. Every macro has a 2 um halo, and every row segment beside a macro ends in a tap.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer and pitch
   * - west, within the south band
     - ``ft_in_*`` (513 pins over 73.9 um)
     - M4, 0.144 um
   * - east, at the heights of their ``ft_in_*`` bits
     - ``ft_out_*``
     - M4, 0.144 um
   * - west, above the south band
     - ``snd_*``
     - M4, 0.192 um
   * - north, above the FIFO
     - ``fb_*``
     - M5, 0.192 um
   * - north-west
     - ``pclk``, ``presetn``, ``apb_*``
     - M5, 0.192 um
   * - south, in channels A and B
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5, 0.192 um

The 84 um band holds 583 M4 pin positions at 0.144 um, so all 513 feedthrough pins fit within it. Bit i of ``ft_out_*`` sits at the height of bit i of ``ft_in_*``, so each bit crosses the block on one horizontal track over the macros.

Routing layers
--------------

Signals use M2 to M7 and clock nets M4 to M7. M8 and M9 carry only the power grid. The fakeram macros obstruct M1 to M4, so wires cross them on M5 to M7. Global routing holds back half of the M2 capacity, 40% of M3 and a quarter of M4 to M7, so that the detailed router finds room for pin access on the lower layers.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.120
     - 10.8
     - straps, every second pair left out over the register file
   * - M6
     - 0.288
     - 10.8
     - straps, every second pair left out over the register file
   * - M7
     - 0.544
     - 10.8
     - straps
   * - M8, M9
     - 1.6
     - 21.6
     - mesh; the M9 straps are the block's supply pins
   * - M5 over each SRAM
     - 0.120
     - 2.16
     - straps across the macro's M4 supply pins

Each M5 strap joins the M2 rails beneath it through a stack of vias that blocks M3 and M4 tracks, so the M5 and M6 pitch is 10.8 um, one stack for each rail every 10.8 um. The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 a pitch of 0.114 um, because the default arrays break the spacing rules of V6 and V8. The drop limit is 3% on each rail, with 5 mW for each 256x256 macro and 2 mW for each 256x64 macro.

Clock tree
----------

``clk`` reaches about 10,600 flops, most of them behind about 200 clock gates: one for each register-file entry, each CORDIC stage, the channel store's registers, the second feedthrough stage, the quantizer's fields and the FIFO's registers. The tree is built from LVT buffers (BUFx4, BUFx8 and a BUFx12f root) on M5, whose resistance is well below the platform's default estimate. The SRAM clock pins are taken off the tree while it is built.

The builder can also leave a tree buffer far from the loads that it drives. On r24's layout a BUFx12f east of the channel store drove the leaves of the west feedthrough strip over about 60 um of wire, and those registers were clocked 35 ps (SS) and 46 ps (FF) after the mean. Every tree buffer more than 30 um from the centre of its loads is therefore moved to that centre, unless it lies on a macro, before the leaves are balanced.

The builder can cluster registers from both sides of a macro into one leaf, whose long wire then gives a slow clock edge. A leaf whose registers spread over more than 25 um is therefore cut at the widest gap between them, and the far part gets a buffer of the same size, fed from the net that feeds the leaf's own driver.

The builder leaves the ungated registers about 100 ps ahead of the gated branches. Each leaf net more than 15 ps below the registers' mean arrival at SS therefore gets delay buffers ahead of its driver, one for about every 30 ps, and each leaf more than 30 ps above the mean moves its driver up one level, until every leaf is within those limits or six rounds have passed. A leaf driver moved up to a clock gate loads the gate, and every gate is an ICGx1 from synthesis, which the repair commands leave alone. After this balancing, each gate is therefore sized from ICGx1 up to ICGx5 until its output slew at SS is at most 60 ps, and the leaves are balanced again. Without that step a register-file entry's gate drove eight buffers at 400 ps of slew, and the leaves ranged from 455 to 649 ps. With it they range from 465 to 510 ps.

The macros hold their inputs for 50 ps and launch their read data 218 ps after the clock, so they are clocked 80 ps (SS) ahead of the registers' mean. Each macro gets a clock branch of its own: a tap buffer (BUFx8) beside a driver or buffer of an ungated tree net, and a BUFx4 beside the clock pin. The tap buffer keeps the branch's wire off the tree, and each tree net feeds one branch at most. The tap is the net whose arrival, plus an estimate of the branch, comes nearest to the target, with 0.25 ps for each micron of branch counted against it. The branches are measured and chosen again, with the measured branch delay, until every macro is within 15 ps of the target or four rounds have passed. The stage fails if a macro's lead at SS on the finished tree is more than 40 ps away from 80 ps. The macros' write data and addresses come straight from registers, so the lead costs no setup that matters. On r35's layout, which hung the macros straight on the nearest tree net, five of them shared one upper-level net, whose wire repair then delayed the registers below it, and the FIFO macros were clocked about 90 ps after the mean. Their inputs then took about 1,100 hold cells in the 12 um channel between two FIFO macros, and global routing did not converge there.

Two steps follow, ahead of timing repair. The registers behind each interface are brought near the mean arrival, by delay buffers on the clock of an early register and, for a late one, a move to the input of its leaf buffer or, behind a clock gate, a move of the gate's clock up one level. A register fed from an input port is held between 25 and 5 ps ahead of the mean at SS, and every other port register between 15 ps ahead and 25 ps behind it. An input's hold check sets its minimum delay of 0 against the register's clock, late-derated by 5%, so a register at the mean needs about 60 ps of data delay at SS and 40 ps at FF, and on r24's layout 4,762 of the 11,467 hold cells sat on input-port paths. Clocked early, the input registers need less of it, and their setup budget of 550 ps (feedthrough) or 400 ps (sounding) leaves the room. Leaves whose registers are all input registers are balanced to the same early window. The scan inputs and outputs of chains 0 to 14 and the core reset are timed on ``clk`` in functional mode as well, so the first and last flop of each such chain and the first stage of the core reset synchronizer count as port registers too. A clock gate whose enable comes from a port is not itself a port register, although its enable is a timing endpoint; its registers are. The budgets count from that mean and the port registers must stay within 50 ps of it. The scan chains are then restitched: each chain keeps its flops, now in runs that share one leaf clock net, so that chain neighbours see almost no skew and their shift paths need few hold buffers. The constraints are read again after these steps, so the port budgets count from the final tree's mean arrival.

Repair ahead of the detailed route
----------------------------------

The block is routed in detail once. Hold is repaired twice before that: at the clock-tree stage on placement estimates at SS and FF with a 15 ps margin, and at the global-route stage on the global route's parasitics at SS, TT and FF with a 25 ps margin. The global-route stage first repairs slew with a margin of 20% of the limit and setup with a 20 ps margin, then hold, then setup again. The hold cells are then legalized and the block is routed globally again. Legalizing thousands of hold cells stretches wires and moves some cells by up to 40 um, so slew (run r25), setup (run r38) and hold, with a 10 ps margin, are repaired once more on that route, and the changed nets are routed incrementally. Hold repair does not break setup where the estimate shows it. On r23's layout, hold at FF came out up to 20 ps worse once extracted on 100 endpoints outside the feedthrough that met it at global route, and the feedthrough inputs, which were then clocked late, missed by up to 31 ps. Those figures set the margin. The kit's delay cells (HB1xp67 to HB4xp67) are allowed for hold, although the platform bars every ``*xp*`` cell, because buffers alone crowded the west feedthrough strip beyond what global routing could route. The resizer would update the global route of every net that it changes on one thread, so the block is routed globally again as a whole after the repairs, and the detailed route follows those guides.

Swaps on the routed block
-------------------------

The routed block takes only swaps between cells of one name in another flavour. The kit's LVT, SLVT and RVT cells of one name have the same pins and blockages and differ only in the implant layer, so a swap changes no wire and needs only a new GDS. The routed database is extracted in a session of its own and written as a SPEF, which the swap stage reads for SS, TT and FF. The stage reads the constraints after the SPEF, because the port budgets count from the mean clock arrival as timed when the constraints are read, and the SPEF once more for the ports' loads.

Hold comes first. On every path less than 5 ps above hold, the stage swaps cells to RVT, the slowest stage first, and keeps a swap only where the path gains and setup through the cell keeps 10 ps at every corner. On every path within 10 ps of setup it then swaps cells to SLVT, and keeps a swap only where the path gains and hold through the cell stays above 10 ps at every corner. Last, it swaps the driver of every pin within 15 ps of the slew limit to SLVT, under the same hold rule. A pin whose slew comes from the wire more than from its driver needs a buffer, which this stage can't place, and the slew margin of the global-route stage is there to avoid such pins.

A repair with buffers on the extracted wires and a second detailed route of the whole block can still be run ahead of the swaps (``make signoff ECO_ROUTE=1``, ``flow/eco.tcl`` and ``flow/eco_route.tcl``). It costs about three hours more, since each pass of the detailed router visits the whole die even when only the changed nets are routed again, and it was the flow's last step up to run r24.
