Microarchitecture
=================

Tomball-SND is one flat level, ``tomball_snd``. The top instantiates the units below and the two reset synchronizers, and contains no other logic than a few port registers. Every unit is one module in one file under ``rtl/``. The unit boundaries are fixed by the port lists in this document, so each unit can be verified on its own.

Conventions
-----------

Every unit in the core domain takes ``clk`` and ``rst_n``. ``rst_n`` is the output of the core's ``reset_sync``, active low, and is used synchronously: a flop with a reset is written only at a rising edge of its clock. ASAP7 scan flops have no asynchronous reset, and the clocks run during reset. A flop has a synchronous reset or none. Data flops that are always written before they are read have no reset.

Every unit with a clock gate takes ``test_enable``, which the top ties to ``scan_en`` and which goes to the test enable of every ``clock_gate``. A clock gate that drives flops with a reset has ``~rst_n`` ORed into its enable, so the reset always reaches them.

A one-cycle strobe is called a pulse. All widths are given in bits.

Shared cells
------------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function
   * - ``reset_sync``
     - ``clk``, ``reset_in_n``, ``reset_out_n``
     - Two flops without reset. ``reset_out_n`` follows ``reset_in_n`` after two rising edges, in both directions.
   * - ``sync_cell``
     - ``clk``, ``d``, ``q``
     - Two-flop synchronizer of one bit, no reset.
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - Instance of ``ICGx1_ASAP7_75t_L`` (``CLK``, ``ENA``, ``SE``, ``GCLK``). ``gated_clk`` pulses in every cycle in which ``enable`` or ``test_enable`` is high before the rising edge.
   * - ``sram_256x256``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[255:0]``, ``rdata[255:0]``
     - Instance of ``fakeram7_256x256``. A read (``ce`` and not ``we``) at edge t gives ``rdata`` after edge t, until the next edge. ``rdata`` is unknown after any edge without a read.
   * - ``sram_256x64``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
     - Instance of ``fakeram_256x64``, with the same timing.

The simulation models of both macros are the project's own (``sim/fakeram7_256x256.sv`` and ``sim/fakeram_256x64.sv``). A write replaces the word, and ``rd_out`` becomes unknown after every edge that is not a read. The kit's models OR each write into the old word and are never used. Every unit registers ``rdata`` in the cycle after the read and never uses it later.

Core units
----------

``feedthrough_pipe``
   ``clk``, ``rst_next_n``, ``test_enable``, ``accept``, ``in_data[511:0]``, ``in_valid``, ``out_data[511:0]``, ``out_valid``.
   Two register stages. Stage 1 holds 512 data flops clocked every cycle and a valid flop that takes ``in_valid & accept``. Stage 2 holds 512 data flops behind one ``clock_gate`` enabled by ``stage1_valid & rst_next_n``, and a valid flop on the free-running clock that takes the same term. ``accept`` is the top's ``core_ready`` register, which drives ``snd_tready`` and is low in every cycle of a core reset, so a beat passes only when it is presented in a cycle in which ``snd_tready`` is high. ``rst_next_n`` is the core reset one cycle ahead (the synchronizer's output), so ``out_valid`` is low in every cycle of a core reset. Neither valid flop has a reset of its own, so a beat taken just before a one-cycle reset still passes.

``sounding_ingest``
   ``clk``, ``rst_n``, ``tdata[95:0]``, ``tvalid``, ``tlast``, ``tuser[2:0]``, ``tready`` (input: the top's ``core_ready``, which is low in every cycle of a core reset), ``arm`` (pulse), ``store_released`` (pulse), ``accumulate_idle``, outputs ``armed``, ``store_full``, ``store_free``, ``kept_valid``, ``kept_tone[7:0]``, ``kept_symbol[2:0]``, ``kept_data[95:0]``, ``abort`` (pulse), ``abort_code[1:0]``, ``dropped_count[15:0]``.
   Keeps the symbol boundaries, runs the store state (free, armed, filling, full) and checks each symbol. ``kept_*`` is registered and pulses once for each kept beat of a sounding, one cycle after the beat was accepted. ``store_full`` rises once the sounding's last beat has been accepted and ``accumulate_idle`` shows its write done, and falls with ``store_released``.

``channel_store``
   ``clk``, ``rst_n``, ``test_enable``, ``kept_valid``, ``kept_tone[7:0]``, ``kept_symbol[2:0]``, ``kept_data[95:0]``, ``accumulate_idle``, ``load_read``, ``load_pair[1:0]``, ``load_tone[7:0]``, ``load_data[255:0]``.
   Four ``sram_256x256``, one per stream pair, addressed by the kept-tone index. A kept beat reads all four macros in the cycle of its ``kept_valid`` and writes the accumulated words, registered after the add, exactly three cycles later, or four when its write would meet the next beat's read (the read goes first). A load reads macro ``load_pair`` at ``load_tone`` in the cycle of ``load_read``, and ``load_data`` holds the word from two cycles after ``load_read`` until the next load. ``accumulate_idle`` is high when no accumulation read or write is outstanding. Loads and accumulation never overlap, because the engine loads only while the store is full.

``givens_engine``
   ``clk``, ``rst_n``, ``test_enable``, ``store_full``, ``pair_user[7:0]``, ``pair_nc[7:0]``, ``load_read``, ``load_pair[1:0]``, ``load_tone[7:0]``, ``load_data[255:0]``, ``store_released`` (pulse), ``credit_available``, ``credit_take`` (pulse), ``word_valid`` (pulse), ``word_data[63:0]``, ``word_last``, ``sounding_done`` (pulse), ``engine_busy``.
   Contains ``givens_sequencer``, ``givens_regfile``, ``cordic_vectoring``, two ``cordic_rotation`` and ``angle_quantizer``. ``pair_user[2p+1:2p]`` and ``pair_nc[2p+1:2p]`` are the map of pair p for the sounding in the store. A user-tone is loaded only in the interval in which ``credit_take`` pulses, and only when ``credit_available`` was high. ``word_valid`` pulses once for each user-tone in load order, with ``word_last`` on tone 249 of each pair. ``store_released`` pulses with the load of the sounding's last user-tone (or at once when no pair is active), and ``sounding_done`` pulses with the sounding's last word (or with ``store_released`` when no pair is active). ``engine_busy`` is high while any slot holds a user-tone.

``feedback_buffer``
   ``clk``, ``rst_n``, ``rst_next_n``, ``test_enable``, ``word_valid``, ``word_data[63:0]``, ``word_last``, ``credit_take``, ``credit_available``, ``fb_tdata[63:0]``, ``fb_tvalid``, ``fb_tlast``, ``fb_tready``.
   A 1024-word FIFO over four ``sram_256x64``, word w in macro ``w mod 4``. It keeps a count of reserved entries, which ``credit_take`` raises and a word's transfer on the stream lowers. ``credit_available`` is high while fewer than 1024 entries are reserved. Bit 63 of a stored word carries ``word_last``, and ``fb_tdata[63]`` is driven 0. The stream outputs come from registers, and ``fb_tvalid`` takes ``rst_next_n`` so that it is low in the first cycle of a core reset.

``apb_registers``
   ``pclk``, ``apb_rst_n``, ``clk``, ``core_rst_n``, ``test_enable``, the APB ports without their prefix (``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``), and on the core side ``arm`` (pulse), ``map_user[7:0]``, ``map_nc[7:0]``, ``armed``, ``store_free``, ``engine_busy``, ``sounding_done`` (pulse), ``abort`` (pulse), ``abort_code[1:0]``, ``dropped_count[15:0]``.
   The registers of the interface document, the start handshake, the core reset flag and every crossing between ``pclk`` and ``clk``. The core-side outputs ``map_user`` and ``map_nc`` are registers captured at ``arm``. DONE and ERROR each cross as a four-phase request that the core holds until the APB side acknowledges it, and DROPPED crosses in a mailbox. These core-side flops are reset only while both resets are asserted (the APB reset is brought into ``clk`` through a ``sync_cell``), so a core reset never cancels an update that is still crossing, and an update just after an APB reset is not lost.

Givens engine
-------------

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``givens_regfile``
     - ``clk``, ``test_enable``, ``read_addr[4][5:0]``, ``read_data[4][35:0]``, ``write_enable[2]``, ``write_addr[2][5:0]``, ``write_data[2][35:0]``
   * - ``cordic_vectoring``
     - ``clk``, ``rst_n``, ``test_enable``, ``in_valid``, ``in_x[17:0]``, ``in_y[17:0]``, ``out_valid``, ``out_magnitude[17:0]``, ``out_angle[17:0]``
   * - ``cordic_rotation``
     - ``clk``, ``rst_n``, ``test_enable``, ``in_valid``, ``in_x[17:0]``, ``in_y[17:0]``, ``in_angle[17:0]``, ``out_valid``, ``out_x[17:0]``, ``out_y[17:0]``
   * - ``givens_sequencer``
     - loads, the static schedule, register-file addresses, operand selects and write-back, slot state and credits
   * - ``angle_quantizer``
     - one angle word per slot, read by the rotation pipelines; codes and packing

The register file holds ``8 * USER_TONES`` entries of 36 bits (I in bits 17:0, Q in bits 35:18). Reads are combinational from registered addresses, and a read of an entry that a write port writes in the same cycle returns the new data (port 1 wins over port 0 when both write it). The read data go straight into the CORDIC input registers. Each entry has its own ``clock_gate``, enabled when either write port addresses it. The entries have no reset.

Both CORDIC modules have the same latency, ``CORDIC_LATENCY`` = 22: inputs presented in cycle t give outputs in cycle t + 22. The 22 register stages are the input register, the pre-rotation, 18 micro-rotations and two stages of gain correction. An operation issued by the sequencer reads the register file in cycle t, so its result is written in cycle t + 22 and can be read, through the bypass, by an operation issued in cycle t + 22. The data flops of each stage sit behind a ``clock_gate`` enabled by that stage's input valid. The valid flops are on the free-running clock and reset to 0.
