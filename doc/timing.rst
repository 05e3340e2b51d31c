Timing report
=============

``scripts/timing_report.tcl`` times one database of ``tomball_snd`` in functional mode at the SS and FF corners. It reports the worst slack of every path group, with the register file's read, bypass and write paths in groups of their own, the clock arrival at the registers behind each interface, the Vt mix, the utilization and the electrical violations.

Running
-------

.. code-block:: sh

   DB=build/tomball_snd/cts/cts.odb OUT=build/timing_report/cts \
     openroad -no_init -no_splash -exit -threads 4 scripts/timing_report.tcl

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - ``DB``
     - the database to time
   * - ``OUT``
     - the folder for the reports
   * - ``SPEF_DIR``
     - optional: a folder holding ``SS.spef`` and ``FF.spef``, a folder holding a single SPEF file, or one SPEF file, which then serves both corners

The script starts one openroad session for each corner, each with half of the threads, and merges their results. A session never holds both corners, because the latency of a generated or divided clock then mixes them.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``OUT/timing_SS.txt``, ``OUT/timing_FF.txt``
     - the full report of each corner
   * - ``OUT/summary.txt``
     - one short table for each corner: worst setup and hold slack of each group that has paths, the worst port-register distance from the mean for each clock, the electrical violation counts, the SLVT share and the utilization
   * - ``OUT/timing_SS.log``, ``OUT/timing_FF.log``
     - the log of each session

Timing setup
------------

Each session reads the database, the corner's Liberty views of the LVT and SLVT cells, the SRAMs' typical views (derated by 10% in the constraints) and ``constraints/func.sdc``.

The clock tree is taken as built when at least half of the register clock pins are driven by a buffer or an inverter. The constraints are then read with ``clock_tree_built`` set, so that clocks are propagated and port budgets count from the mean clock arrival. Otherwise the clocks are ideal, and the report says so.

With ``SPEF_DIR``, the corner's SPEF is read, and every net that has a load must be annotated. Without it, parasitics are estimated from the global routing guides where the database holds them, and from placement otherwise. Estimates put clock wires on M5, as the flow does. Parasitics are loaded before the constraints, so that the mean clock arrival is measured on them, and once more after them, because the timer otherwise keeps the net models that it built before ``set_load``. Recovery, removal and clock-gating checks are enabled.

Report
------

Path groups
   For each group, the worst setup and hold slack, the total negative slack, the number of failing endpoints, and the start and end point of the worst path. The full worst path of each group and check closes the report, with its clock paths expanded.

   .. list-table::
      :header-rows: 1

      * - group
        - paths
      * - ``regfile_read``
        - from the register file's entries and the sequencer's read addresses to the CORDIC input registers
      * - ``regfile_bypass``
        - from the sequencer's write addresses, enables and sources to the CORDIC input registers
      * - ``regfile_write``
        - from the CORDIC output registers to the entries
      * - ``clk``, ``pclk``
        - every other path captured by the clock
      * - ``path delay``
        - crossings and resets under ``set_max_delay``, which have no hold check
      * - ``asynchronous``, ``gated clock``, ``unconstrained``
        - the timer's own groups, listed with "no path" where they are empty

Register clock arrival
   For each clock, the number of registers and their mean, earliest and latest clock arrival. The arrival of a register is the latency of the rising edge at its clock pin, midway between early and late. SRAMs are left out.

Port registers
   For each interface (``snd_*``, ``ft_in_*``, ``ft_out_*``, ``fb_*``, ``apb_*``, the scan inputs and each reset pin) and direction, the registers that its inputs reach or that drive its outputs through logic, their earliest and latest arrival, the spread, and the largest distance from the mean arrival of their clock. A row whose distance exceeds the larger of 5% of the clock period and 30 ps (50 ps on ``clk``, 500 ps on ``pclk``) is marked "over". The scan outputs are left out, because ``scan_en`` gates them off in functional mode. With ideal clocks every arrival is 0.

Vt mix
   Standard cells of each flavour, taps, fillers and decaps aside, and the SLVT share against its limit of 32% of the cells.

Utilization
   The area of cells, taps and macros over the core area.

Electrical
   The number of pins over the slew, capacitance and fanout limits of the Liberty and the constraints, and the list of them.

Failures
--------

The script exits non-zero and writes no summary when a part of the report can't be made: ``DB`` or ``OUT`` unset, a database that can't be read, a corner without a SPEF file or with a loaded net left unannotated, a cell without a timing view at the corner, a register-file or clock group without a setup or hold path, a clock that reaches no register, an interface with no port or with ports that reach no register, or a cell of no known Vt flavour. The corner's report then says what could not be made. Negative slack and values over a limit are reported and do not fail the script.
