Integration notes
=================

Tomball-SND is placed four times on the chip, once for each 80 MHz segment. Each copy is the same hard macro with the same views, and the copies share nothing but their clocks, resets and supplies.

The figures below are those of run r41 (commit e961575, ``make signoff`` from an empty build folder): sign-off's report of that build, and the hand-off reports that the same run made from its final database. Run r42 (commit 74acd73, ``make signoff`` from an empty build folder) made the same figures and ends SIGNOFF PASS.

Views
-----

Every view is made from the final database by ``make``, and none is committed.

.. list-table::
   :header-rows: 1

   * - view
     - target
     - file under ``build/tomball_snd/final/``
   * - layout
     - ``make gds``
     - ``final.gds``
   * - netlist, without and with supply pins
     - ``make final``
     - ``final.v``, ``final_pg.v``
   * - DEF
     - ``make final``
     - ``final.def``
   * - LEF abstract
     - ``make handoff``
     - ``handoff/tomball_snd.lef``
   * - timing views at SS and FF
     - ``make handoff``
     - ``handoff/tomball_snd_SS.lib``, ``handoff/tomball_snd_FF.lib``
   * - parasitics at SS, TT and FF
     - ``make handoff``
     - ``handoff/tomball_snd_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - constraints of each mode
     - ``make handoff``
     - ``handoff/tomball_snd_func.sdc``, ``handoff/tomball_snd_shift.sdc``
   * - timing reports of each mode and corner
     - ``make handoff``
     - ``handoff/timing/func/``, ``handoff/timing/shift/``
   * - static drop of each rail
     - ``make handoff``
     - ``handoff/ir/VDD.rpt``, ``handoff/ir/VSS.rpt``, with the voltage of every supply pin in ``VDD.voltage.csv`` and ``VSS.voltage.csv``
   * - pin order for the west and east neighbours
     - ``make handoff``
     - ``handoff/pin_order_west.txt``, ``handoff/pin_order_east.txt``, and the north and south edges alike
   * - scan chains
     - ``make cts``
     - ``../cts/scan_chains.tsv``

The abstract is 257.040 x 198.720 um. Signal pins lie on the die edge on M4 (west and east) and M5 (north and south), each centred on a track of its layer, and ``clk`` and ``pclk`` are marked as clocks. VDD and VSS are pins on M9 only, 12 straps of 1.6 um each. M1 to M7 are obstructed over the whole die, and so is M8, which carries the block's own mesh. The chip must join the supply pins on M9 and route nothing through the block below M9. ``write_abstract_lef -bloat_occupied_layers`` also obstructs M9 and the Vt implant layers over the whole die. The flow takes those obstructions out, since M9 holds only the supply pins, and then fails unless the obstructions are exactly M1 to M8 and the supply pins are on M9 alone.

Each timing view is written in an openroad session of its own, because with several corners loaded the fast view gets the slow clock-to-output. The views come from the functional constraints with the driving cells left out, and from the corner's SPEF. Their clock-to-output and setup times include the block's clock insertion delay.

The kit has one set of extraction rules, so the three SPEF files hold the same extraction. They equal sign-off's, the date aside. The constraints of a mode are ``constraints/func.sdc`` or ``constraints/shift.sdc`` as read on the final database with the tree built, at SS, and written by ``write_sdc``. Their port budgets count from the clock pin of the register whose arrival is nearest the mean (``-reference_pin``), so they name the block's own pins and serve the flat block, not its timing view. The register chosen can differ between corners, and the timing report of each corner holds the constraints that it used (``constraints_TT.sdc`` and so on).

Each timing report folder holds, for each of SS, TT and FF, the worst setup and hold path of every path group, the register-file groups among them, and of the three feedthrough segments, and a summary of all corners. The Timing report document describes them. The IR report of each rail comes from a static analysis fed over the M9 pins, with cell power from OpenSTA's default activity at TT and the macro power that the requirements assume. Sign-off's drop, on the workload's activity, is the figure given below.

Each pin-order file lists the pins of one edge from its south or west end, with layer, edge, direction, the centre and the size of the pin. ``scripts/pin_order.tcl`` writes them from the final database, and fails unless every ``snd_*`` and ``ft_in_*`` pin is on the west edge, every ``ft_out_*`` pin on the east edge at the height of its ``ft_in_*`` bit, and every pin on a track.

Neighbours
----------

The FFT sits on the west edge and drives ``snd_*`` and ``ft_in_*``. Its stream output must reset with ``rst_n``, because ``rst_n`` is the ARESETn of the sounding stream, and the block takes the first beat after a reset as the first beat of a symbol. The FFT must deliver each symbol as 1000 beats with ``snd_tlast`` on the last one. ``snd_tready`` is high whenever the block is out of reset, so the FFT is never stalled.

The equalizer sits on the east edge and takes ``ft_out_*`` two cycles after the FFT presented ``ft_in_*``. Bit i of ``ft_out_*`` leaves at the height of bit i of ``ft_in_*``, 0.144 um apart on M4, so the three blocks can abut with straight wires.

The MAC's report builder sits to the north and takes ``fb_*``. Its stream input must also reset with ``rst_n``. It may hold ``fb_tready`` low for any time without losing a word.

The budget of each port, the external delay counted from the mean clock arrival at the block's registers, is given in the Interface document, section Ports. A neighbour meets it when its own clock-to-output and wire fit within the budget at the block's insertion delay.

Clocks
------

``clk`` (1.0 GHz in functional mode) enters on the south edge and ``pclk`` (100 MHz) on the north edge. The two are asynchronous. In shift mode both run at 10 ns. The constraints allow 30 ps of setup and 8 ps of hold uncertainty on each clock, so the jitter of the chip's clocks at the block's ports must stay within them.

The block's port budgets count from the mean clock arrival at its own registers, so the chip's tree must balance a neighbour's registers against the block's clock port plus the insertion delay below. The mean is taken over every register of the clock, SRAMs aside, and the port registers are those that an input reaches or that drive an output. The mean and the port registers' range come from the hand-off timing reports in functional mode, and the worst port register from sign-off's port-skew check, whose limit is 50 ps on ``clk`` and 500 ps on ``pclk``.

.. list-table:: Clock insertion delay, run r41 (ps)
   :header-rows: 1

   * - clock
     - corner
     - mean of all registers
     - port registers, earliest to latest
     - worst port register from the mean
   * - ``clk``
     - SS
     - 450.2
     - 409.0 to 457.7
     - -41.2
   * - ``clk``
     - TT
     - 338.9
     - 312.2 to 350.2
     - -26.7
   * - ``clk``
     - FF
     - 276.5
     - 254.4 to 295.6
     - -22.1
   * - ``pclk``
     - SS
     - 108.3
     - 102.8 to 113.4
     - -5.5
   * - ``pclk``
     - TT
     - 80.1
     - 76.6 to 83.3
     - -3.5
   * - ``pclk``
     - FF
     - 64.0
     - 61.6 to 66.1
     - -2.4

Resets
------

``rst_n`` and ``presetn`` may be asserted and released asynchronously. Each reaches only the first stage of a two-flop synchronizer in its own domain, so the chip needs no reset tree of its own for the block. Both clocks must run while their reset is asserted. ``rst_n`` must be low across at least three rising edges of ``clk``, and ``presetn`` across at least three rising edges of ``pclk``, as the Interface, section Resets and readiness, states; only then do the FFT and the report builder, which reset with ``rst_n``, agree with the block on the first beat and on a cut report, and does a transfer that meets the end of an APB reset return the values after it. The Specification, section Resets, gives what each reset does.

Supplies and drop
-----------------

The M9 straps are the block's VDD and VSS pins, and the chip's grid joins them there. The drop limit is 3% of the 0.7 V supply on each rail, shared between the block and the chip's grid. Sign-off analyses the block fed over its M9 pins, at the power of the workload with 5 mW for each 256x256 macro and 2 mW for each 256x64 macro. Every drop figure is therefore an estimate.

.. list-table:: Static drop, run r41
   :header-rows: 1

   * - rail
     - block (sign-off, workload)
     - left for the chip's grid
     - hand-off report (default activity)
   * - VDD
     - 1.74% (12.1 mV)
     - 1.26% (8.9 mV)
     - 8.14% (57.0 mV)
   * - VSS
     - 1.61% (11.3 mV)
     - 1.39% (9.7 mV)
     - 7.46% (52.2 mV)

Sign-off's worst points lie by the north edge, beside the FIFO macros: at ``sram_clock_buffer_3`` on VDD and at ``sram_clock_buffer_0`` on VSS. The hand-off report's default activity puts the block's power at 135 mW, twice the workload's 64.6 mW. That figure is pessimistic, and the chip's grid is budgeted against sign-off's.

Scan
----

Scan has 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``pclk``. ``scan_en`` selects shift and also opens every clock gate. In shift mode both clocks run at 10 ns, and the shift constraints give every port 30% of the period. Each flop passes the inverse of its scan input, so a chain inverts once for each flop. ``build/tomball_snd/cts/scan_chains.tsv`` lists the flops of every chain in shift order with their clock, as restitched after the clock tree. ``scan_out`` is low whenever ``scan_en`` is low.

Estimates
---------

The fakeram macros have only abstract views: a LEF, a Liberty view at the typical corner and no layout, so the GDS holds their cells empty. Timing of every path through a macro rests on that typical view, derated by 10%, and so do the timing views' arcs that pass through one. Power and drop rest on the assumed macro power. These figures are estimates. Timing of the register file and of the feedthrough involves no macro.

What was run
------------

Run r41 made every view above with ``make signoff`` in a fresh clone of commit e961575 with an empty build folder, 8 threads (12 for the detailed route). Its sign-off failed only on the three rows of ``signoff/pending``, under which nothing failed any more. With those rows removed (commit b5a5fdf, no input of the flow changed), sign-off of the same build ends SIGNOFF PASS. Run r42 repeated the whole ``make signoff`` at commit 74acd73 from an empty build folder with the same settings. Its sign-off ends SIGNOFF PASS, its figures and layout picture equal r41's, and these are the views of the signed-off block.
