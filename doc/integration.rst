Integration notes
=================

Tomball-SND is placed four times on the chip, once for each 80 MHz segment. Each copy is the same hard macro with the same views, and the copies share nothing but their clocks, resets and supplies.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - file under ``build/tomball_snd/``
   * - GDS
     - ``make gds``
     - ``final/final.gds``
   * - netlist, with and without supply pins
     - ``make final``
     - ``final/final.v``, ``final/final_pg.v``
   * - DEF
     - ``make final``
     - ``final/final.def``
   * - constraints by mode
     - committed
     - ``constraints/func.sdc``, ``constraints/shift.sdc``

The LEF abstract, the Liberty views at SS and FF, the SPEF and the pin-order files for both neighbours are made from the final database. The fakeram macros have no layout in the kit, so the GDS holds their cells empty, and every figure that rests on their abstract timing views is an estimate.

Neighbours
----------

The FFT sits on the west edge and drives ``snd_*`` and ``ft_in_*``. Its stream output must reset with ``rst_n``, because ``rst_n`` is the ARESETn of the sounding stream, and the block takes the first beat after a reset as the first beat of a symbol. The FFT must deliver each symbol as 1000 beats with ``snd_tlast`` on the last one. ``snd_tready`` is high whenever the block is out of reset, so the FFT is never stalled.

The equalizer sits on the east edge and takes ``ft_out_*`` two cycles after the FFT presented ``ft_in_*``. Bit i of ``ft_out_*`` leaves at the height of bit i of ``ft_in_*`` (the floorplan document gives the pitch and span), so the three blocks can abut with straight wires.

The MAC's report builder sits to the north and takes ``fb_*``. Its stream input must also reset with ``rst_n``. It may hold ``fb_tready`` low for any time without losing a word.

Clocks, resets and supplies
---------------------------

``clk`` enters on the south edge and ``pclk`` on the north edge. The block's port budgets count from the mean clock arrival at its own registers, so the chip's tree must deliver ``clk`` to the port with the latency that the block's constraints assume when it balances the neighbours against it. ``rst_n`` and ``presetn`` may be driven asynchronously. Both clocks must run while their reset is asserted.

The M9 straps are the block's VDD and VSS pins. The chip's grid joins them from above. The block's own share of the 3% drop limit is stated in the sign-off figures, and the chip's grid must keep its share below the remainder.

Scan
----

Scan has 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``pclk``. ``scan_en`` selects shift and also opens every clock gate. In shift mode both clocks run at 10 ns. Each flop passes the inverse of its scan input, so a chain inverts once for each flop. The chain list with each chain's length and order is written by placement to ``build/tomball_snd/place/scan_chains.tsv``. ``scan_out`` is low whenever ``scan_en`` is low.
