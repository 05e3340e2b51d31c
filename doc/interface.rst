Interface
=========

This document specifies what is seen at the ports and registers of ``tomball_snd``, fully enough to verify the block from. The arithmetic of the feedback words is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     -
     - core reset, active low; also ARESETn of both streams
   * - ``snd_tdata``
     - in
     - 96
     - ``clk``
     - west
     - 400 ps
     - four receive chains, 12-bit I and Q each
   * - ``snd_tvalid``, ``snd_tlast``
     - in
     - 1 each
     - ``clk``
     - west
     - 400 ps
     - AXI4-Stream valid and last
   * - ``snd_tuser``
     - in
     - 3
     - ``clk``
     - west
     - 400 ps
     - LTF index of the beat's symbol
   * - ``snd_tready``
     - out
     - 1
     - ``clk``
     - west
     - 400 ps
     - high whenever the core is out of reset
   * - ``ft_in_data``, ``ft_in_valid``
     - in
     - 512, 1
     - ``clk``
     - west
     - 550 ps
     - receive sample bus from the FFT
   * - ``ft_out_data``, ``ft_out_valid``
     - out
     - 512, 1
     - ``clk``
     - east
     - 550 ps
     - the same bus to the equalizer, two cycles later
   * - ``fb_tdata``
     - out
     - 64
     - ``clk``
     - north
     - 450 ps
     - one feedback word per user-tone
   * - ``fb_tvalid``, ``fb_tlast``
     - out
     - 1 each
     - ``clk``
     - north
     - 450 ps
     - AXI4-Stream valid, and last word of a pair
   * - ``fb_tready``
     - in
     - 1
     - ``clk``
     - north
     - 450 ps
     - AXI4-Stream ready from the report builder
   * - ``pclk``
     - in
     - 1
     -
     - north
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - north
     -
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - north
     - 5 ns
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - 5 ns
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - 5 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - north
     - 5 ns
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - north
     - 5 ns
     - APB response
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - shift mode
     - scan shift enable, and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``clk``, ``pclk``
     - south
     - shift mode
     - chains 0 to 14 on ``clk``, chain 15 on ``pclk``

Budgets are the external delay at each port, counted from the mean clock arrival at the block's registers. Each input is driven by a ``BUFx4_ASAP7_75t_L``, and each output sees 5 fF, or 10 fF on ``ft_out_*``. ``scan_out`` is driven 0 in functional use.

Resets and readiness
--------------------

``rst_n`` passes through a two-flop synchronizer and one more register, so the core enters and leaves reset three or four ``clk`` edges after ``rst_n`` changes. ``rst_n`` must be low across at least three rising edges of ``clk``. Two edges are enough when the synchronizer takes its shorter path, and the third covers the edge that it may add. A shorter pulse is outside this interface: the block may miss it, or may enter its reset only after the FFT and the report builder, which reset with ``rst_n`` itself, have left theirs, so that the FFT's first beat or a word of a report cut by the reset crosses a port before the core's reset. The core is out of reset in exactly the cycles in which ``snd_tready`` is high, and ``snd_tready`` is low in every cycle of a core reset, the first included. In the other cycles the block accepts no beat on any port, ``fb_tvalid`` and ``ft_out_valid`` are low, and the feedback FIFO is emptied. The first cycle in which ``snd_tready`` is high is the first cycle after the reset ends, and a beat presented then on ``snd_*`` or ``ft_in_*`` is taken.

``presetn`` passes through a two-flop synchronizer in the ``pclk`` domain. ``presetn`` must be low across at least three rising edges of ``pclk``, for the same reason: two edges are enough on the synchronizer's shorter path, and the third covers the edge that it may add. ``apb_pready`` is low while the APB domain is in reset, and every register returns to its reset value. After a shorter pulse, a transfer whose setup phase falls in the APB domain's one reset cycle may complete with a value from before the reset.

Sounding stream
---------------

``snd_tready`` is high whenever the core is out of reset, so the FFT is never stalled. Chain r occupies ``snd_tdata[24r+23:24r]``, I in the low 12 bits and Q in the high 12 bits, both two's complement. A symbol is 1000 beats (tones -500 to -1, then 1 to 500) with ``snd_tlast`` on beat 999. Beats may have any number of idle cycles between them.

A beat is a first beat when it is the first beat taken after a core reset, or the first after a beat with ``snd_tlast``. A sounding begins at a first beat with ``snd_tuser`` = 0 while the block is armed, and takes eight symbols with ``snd_tuser`` = 0 to 7. Within a sounding:

.. list-table::
   :header-rows: 1

   * - beat
     - outcome
   * - ``snd_tuser`` differs from the symbol's index
     - abort, error code 3
   * - ``snd_tlast`` on a beat other than 999
     - abort, error code 1
   * - no ``snd_tlast`` on beat 999
     - abort, error code 2
   * - ``snd_tlast`` on beat 999 of symbol 7
     - the sounding is complete and the block disarms

When a beat breaks more than one rule, the first row that applies gives the code. The aborting beat is not accumulated. After an abort the block is disarmed and the store is free. Every beat taken outside a sounding, the aborting beat included, is dropped and counted in DROPPED.

Feedback stream
---------------

``fb_tdata`` carries one word per user-tone, packed as the specification's Packing section gives, and ``fb_tlast`` marks tone 249 of each active pair. Once ``fb_tvalid`` is high, it stays high with ``fb_tdata`` and ``fb_tlast`` unchanged until a cycle with ``fb_tready`` high. ``fb_tready`` may stay low for any time. The engine reserves a FIFO entry before it loads each user-tone, and waits while none is free, so no word is ever lost. A core reset empties the FIFO and drops the words in it, so a report cut by a reset is dropped.

Feedthrough
-----------

``ft_out_valid`` in cycle t equals ``ft_in_valid`` in cycle t - 2, where a beat counts only if presented in a cycle with ``snd_tready`` high. When ``ft_out_valid`` is high, ``ft_out_data`` in cycle t equals ``ft_in_data`` in cycle t - 2. When it is low, ``ft_out_data`` holds the data of the last beat shown with ``ft_out_valid`` high, and is unknown before the first such beat. A beat whose output cycle falls in a core reset is dropped.

Registers
---------

The APB port has no wait states: ``apb_pready`` is high whenever the APB domain is out of reset. A transfer whose setup phase meets the end of an APB reset waits with ``apb_pready`` low and completes in the first cycle after it. Read data and ``apb_pslverr`` are those of the transfer's address in the cycle before it completes. Addresses are byte addresses, and bits 1:0 are ignored. An access to an address that holds no register completes with ``apb_pslverr`` high, reads 0 and writes nothing. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - access
     - reset
     - function
   * - 0x000
     - CTRL
     - 0 START
     - W1S
     - 0
     - writing 1 requests a sounding; reads 1 while the request is pending
   * - 0x004
     - MAP
     - 4p+1:4p USER_p
     - RW
     - 0
     - user index (0 to 3) of stream pair p, for p = 0 to 3
   * -
     -
     - 4p+3:4p+2 NC_p
     - RW
     - 0
     - streams of pair p: 1 or 2, or 0 and 3 for an inactive pair
   * - 0x008
     - STATUS
     - 0 PENDING
     - RO
     - 0
     - a start has been requested and not yet acknowledged or withdrawn
   * -
     -
     - 1 ARMED
     - RO
     - 0
     - the core waits for, or is taking in, a sounding
   * -
     -
     - 2 STORE_FREE
     - RO
     - 0
     - the channel store is free, from the load of a sounding's last user-tone or an abort until the next acknowledge, and 0 during a core reset; with CORE_READY 1, a request is then acknowledged at once
   * -
     -
     - 3 ENGINE_BUSY
     - RO
     - 0
     - the store holds a complete sounding, or user-tones are in the engine
   * -
     -
     - 4 CORE_READY
     - RO
     - 0
     - the core is out of reset and can take a request
   * -
     -
     - 8 DONE
     - W1C
     - 0
     - the last word of a sounding has entered the feedback FIFO, or a sounding whose map has no active pair has been taken in
   * -
     -
     - 9 ERROR
     - W1C
     - 0
     - a sounding was aborted
   * -
     -
     - 10 CORE_RESET
     - W1C
     - 0
     - the core has been reset (set after power-up too); set once for each core reset, also when the W1C falls during the reset. Core resets closer together than the report's handshake (about three ``pclk`` cycles) may set it once. An APB reset before the report of a core reset has been acknowledged sets CORE_RESET once more after the APB reset
   * -
     -
     - 11 WITHDRAWN
     - W1C
     - 0
     - a pending request was withdrawn because of a core reset
   * -
     -
     - 13:12 ERROR_CODE
     - RO
     - 0
     - code of the last abort: 1, 2 or 3 as in the sounding stream table; kept across a core reset, and 0 after an APB reset until the next abort
   * - 0x00C
     - DROPPED
     - 15:0 COUNT
     - RO
     - 0
     - beats dropped since the last core reset, saturating at 65,535

The core-side fields of STATUS and DROPPED reach the APB domain through synchronizers, within ten ``pclk`` cycles of the event, also when a core reset follows the event. Each DONE or ERROR event is seen however closely events follow each other, and ERROR_CODE then holds the code of the last abort. DROPPED is copied as one word under a synchronized handshake, so it never shows a mixture of two counts. During a core reset DROPPED keeps the count reached before the reset, and within ten ``pclk`` cycles after the reset ends it shows the count since the reset. A core reset shorter than about three ``pclk`` cycles may end before the last count ahead of it has been copied, and DROPPED then goes from an earlier count to the count since the reset. After an APB reset, DROPPED shows the core's count again within ten ``pclk`` cycles. A DONE or ERROR event during an APB reset may be lost, and one after it is seen.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - START written while PENDING is 1
     - no effect; one request stays pending
   * - START written while ARMED is 1
     - PENDING stays 1 until that sounding has been loaded into the engine or has aborted. Only a core reset cancels an armed sounding
   * - START written while the store holds a sounding or is filling
     - PENDING stays 1 until the store is free, then the core arms
   * - START written while CORE_READY is 0 (during a core reset or before its report has been acknowledged)
     - the request is withdrawn, with WITHDRAWN set, or taken once CORE_READY is 1. Either outcome is allowed, and the request never stays pending
   * - MAP written while a request is pending or a sounding runs
     - MAP changes, and is used by the next START that takes effect; the pending or running sounding keeps the map copied when its START was written
   * - W1C of a STATUS bit in the cycle that sets it
     - the bit stays set
   * - core reset while a request is pending
     - the request is withdrawn, WITHDRAWN and CORE_RESET are set, and no sounding is armed
   * - core reset during a sounding or a drain
     - the sounding is aborted without an error code, its words are dropped, DONE is not set, and CORE_RESET is set
   * - APB reset while a request is pending
     - the request is withdrawn unless the core acknowledged it before the APB domain entered reset, up to three ``pclk`` and three ``clk`` cycles after ``presetn`` fell; either outcome is allowed
   * - APB reset during a sounding
     - the sounding completes and its words leave on the stream
   * - kept beats one or two cycles apart (beat 999, then beat 0)
     - both are accumulated; the store's write is delayed by one cycle when it meets the next read
   * - a word and a stream read meet on one FIFO macro
     - the read goes first and the word is written one cycle later; no word is lost or reordered
   * - the FIFO holds 1024 reserved entries
     - the engine loads no new user-tone until a word leaves; words in flight still complete
