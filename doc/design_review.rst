Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part in it and read only the requirements and the plan. The later change to reset entry and the clock crossings was reviewed the same way, from the requirements, the changed sections of the plan and the RTL. Each finding below was shown with a failing case, and the plan was fixed without easing a requirement. The last column names the test or run that covers the case. Bench runs are the ``+test=`` runs of the top-level testbench, and model tests are in ``model/test_model.py`` and ``model/test_schedule.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With eight entries a slot, writing both the magnitude and the angle of every vectoring result to the register file leaves 11 entries live when the last Givens angle issues, and 12 angles live at packing.
     - Angles go to an angle word of each slot in the quantizer, which the rotation pipelines read. The register file holds data and magnitudes only, and h41 is vectored first.
     - Schedule check of entry lifetimes for every ``USER_TONES``; bench run ``workload`` bit-exact against the model.
   * - R2
     - high
     - Codes sit at (k + 1/2) pi/64, so rounding angle/(pi/64) half up codes half of all angles one step high, and a psi of 31.5 steps or more rounds to 32 and wraps to 0.
     - The code is floor(angle/(pi/64)), phi is taken modulo 128 and psi saturates at 31.
     - Model tests at the code boundaries and at psi near 90 degrees; bench run with the ``faded`` case.
   * - R3
     - medium
     - With the stage-2 valid behind the stage-2 clock gate, one valid beat leaves ``ft_out_valid`` high for ever and reset cannot clear it. The CORDIC stage valids had the same pattern.
     - Only data flops are gated. Valid flops stay on the free-running clock.
     - Bench run ``feedthrough``: single beats and bursts with random gaps, checked every cycle.
   * - R4
     - medium
     - Kept beats are one cycle apart across a symbol boundary, so a write one cycle after its read meets the next read on the single-port SRAM.
     - Each kept beat starts its own read, and its write follows two cycles later (three since the sums are registered ahead of the write, see S1).
     - Bench run ``workload`` (symbols back to back); front unit bench on tones 0 and 249 of every symbol.
   * - R5
     - medium
     - A START during the engine drain replaced the map that the draining sounding still used.
     - The start is acknowledged and the map captured only when the store is free, each slot carries its user index and Nc, and STATUS shows armed and store free.
     - Bench run ``apb``: START with a different map during the drain, both soundings' words checked.
   * - L1
     - high
     - The kit's SRAM models OR each write into the old word and start unknown, so accumulation and FIFO reuse are never exact.
     - The project's own models of both macros (a write replaces the word, an idle cycle leaves the output unknown) serve every simulation, and the RTL registers the read data in the cycle after each read.
     - Every bench run on RTL and netlists; two soundings back to back; FIFO wrap in the front unit bench.
   * - L2
     - high
     - A core reset shorter than one ``pclk`` period is never seen by the APB side, so a pending start deadlocks.
     - The core holds a reset flag until the APB side acknowledges it, and the APB side then withdraws the pending request.
     - Bench run ``resets``: ``rst_n`` low across one to three ``clk`` edges with a start pending, then a start that must succeed. One and two edges lie below the Interface's minimum width and are kept as a robustness case of the flag.
   * - L3
     - high
     - After an abort or a core reset in mid-symbol, the ingest's beat count stays out of step with the FFT, and every later sounding aborts.
     - The ingest tracks symbol boundaries whether armed or not, and a sounding begins only at a first beat with ``snd_tuser`` = 0.
     - Bench run ``malformed``: each malformed symbol followed by a clean sounding that must match the model.
   * - L4
     - medium
     - A core reset while the feedback stream is stalled drops a word without a transfer and leaves a report without TLAST.
     - ``rst_n`` is the ARESETn of both streams, so the report builder resets with the block and drops the cut report.
     - Bench run ``resets``: reset with the stream stalled mid-report, then a clean, complete report.
   * - L5
     - medium
     - Registers with a synchronous reset behind a clock gate get no edge during reset and keep old or unknown values.
     - Every clock gate that drives flops with a reset has the synchronized reset ORed into its enable.
     - Four-state reset simulation in Icarus; bench run ``resets``.
   * - B1
     - medium
     - A schedule fixed at an interval of 32 is right only for six slots.
     - The interval is ceil(192 / ``USER_TONES``), and the schedule is built and checked for every value from 4 to 8.
     - Schedule check for every value; bench run ``workload`` at the chosen value.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Beat 999 followed by beat 0 after exactly one idle cycle puts the write of tone 249 and the read of tone 0 in one cycle. Since the sums are registered ahead of the write (the write-data setup miss of run r06), the meeting happens after exactly two idle cycles.
     - The read goes first and the write follows one cycle later with its data held. The next kept beat is at least four cycles away.
     - Bench run ``malformed`` (gaps of one and two idle cycles); front unit bench (gaps of 0, 1 and 2 idle cycles, a held write counted for every gap of 2).
   * - S2
     - high
     - With ``fb_tready`` low across two soundings, the second sounding overflows the 1024-word FIFO.
     - The sequencer reserves a FIFO entry before it loads a user-tone and leaves its slot empty when none is free. The entry is released when its word leaves.
     - Bench run ``backpressure``: one long stall across two soundings.
   * - S3
     - medium
     - A psi angle just below zero, from a zero or tiny magnitude, floors to -1 and codes as 31.
     - Psi angles are read as signed and clamped to 0 below and 31 above.
     - Model tests with zero and near-zero magnitudes; bench run with the ``faded`` case.
   * - S4
     - high
     - The start rule lost soundings: arming in mid-symbol began a sounding mid-symbol, and after a reset or an early TLAST the next symbol 0 was dropped.
     - Reset and every accepted TLAST mark the next beat as first, whether armed or not, and a sounding begins only at a first beat with ``snd_tuser`` = 0.
     - Bench runs ``arming`` and ``malformed``.
   * - S5
     - medium
     - A MAP write while a START waits for the store changed the pending sounding's map, or was captured half old and half new.
     - START copies MAP into a holding register, which stays unchanged until the handshake has finished, and the core captures only from it.
     - Bench run ``apb``: MAP written while a start is pending.
   * - S6
     - medium
     - A core reset of a few nanoseconds during a running sounding could fall between two ``pclk`` edges and leave software waiting.
     - The core's reset flag is held until the APB side acknowledges it, and STATUS.CORE_RESET stays set until software clears it.
     - Bench run ``resets``: a short core reset during a sounding.

Review of the reset and crossing change
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - medium
     - ``rst_n`` low at one ``clk`` edge, below the Interface's minimum width, with a feedthrough beat every cycle. The beat taken in the cycle before the one reset cycle was cleared from stage 1 by the reset, although its output cycle lies outside the reset.
     - The feedthrough valid flops have no reset. ``accept`` is low in every reset cycle, and stage 2 closes when the next cycle is a reset cycle.
     - Bench run ``feedthrough``: a beat every cycle across eight one-cycle core resets; unit bench ``feedthrough``.
   * - C2
     - medium
     - A DONE or abort event in the first two or three ``clk`` cycles after an APB reset ends. The core-side request flops were still held by the APB reset, which reaches ``clk`` through a synchronizer, so the event was lost and software polling DONE waited for ever.
     - The core-side request and mailbox flops are cleared only while both resets are asserted.
     - Unit bench ``apb``: DONE and ERROR one to four ``clk`` cycles after an APB reset.
   * - C3
     - low
     - A dropped beat, then a core reset shorter than the mailbox round trip (about three ``pclk`` cycles). DROPPED goes from the earlier count straight to the count since the reset.
     - None. Holding the last count until a snapshot has taken it would add one round trip to the first update after every reset and bring it to the ten-cycle limit. The interface document states the case.
     - Not covered by a test.
   * - C4
     - low
     - An APB reset during a core reset clears DROPPED, which the Resets table did not cover.
     - Specified: after both resets at once DROPPED is 0.
     - Not covered by a test.
   * - C5
     - low
     - The documents gave a reset latency of two or three edges and said that ``snd_tready`` is high in the first cycle of a core reset.
     - Corrected to three or four edges, with ``snd_tready`` low in every reset cycle.
     - Bench runs ``resets`` and ``feedthrough`` check ``snd_tready`` against ``rst_n`` every cycle.
