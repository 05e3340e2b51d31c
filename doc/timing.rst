Timing report
=============

``scripts/timing_report.tcl`` times one database of ``tomball_snd`` in one mode at a list of corners, by default functional mode at SS and FF. It reports the worst slack of every path group, with the register file's read, bypass and write paths in groups of their own, the worst slack of the three segments of the feedthrough, the clock arrival at the registers behind each interface, the Vt mix, the utilization and the electrical violations. ``make handoff`` runs it on the final database in both modes at SS, TT and FF, and ``make own-checks`` runs it with the defaults on sign-off's parasitics.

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
     - optional: a folder holding a SPEF for each corner, named ``SS.spef`` or ``tomball_snd_SS.spef`` and so on, a folder holding a single SPEF file, or one SPEF file, which then serves every corner
   * - ``MODE``
     - optional: ``func`` (the default) with ``constraints/func.sdc``, or ``shift`` with ``constraints/shift.sdc``
   * - ``CORNERS``
     - optional: the corners, by default ``SS FF``
   * - ``SESSIONS``
     - optional: how many corners are timed at once, by default all of them

The script starts one openroad session for each corner and merges their results. A session never holds two corners, because the latency of a generated or divided clock then mixes them. The threads are shared out among the sessions that run at once, and each session takes about 2 GB on the final database.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``OUT/timing_SS.txt`` and so on
     - the full report of each corner, which ends with the worst path of each group and segment, for setup and for hold
   * - ``OUT/summary.txt``
     - one short table for each corner: worst setup and hold slack of each group that has paths and of each feedthrough segment, the worst port-register distance from the mean for each clock, the insertion delay of each clock, the electrical violation counts, the SLVT share and the utilization
   * - ``OUT/constraints_SS.sdc`` and so on
     - the constraints as the timer holds them after reading, without the report's own path groups, written by ``write_sdc``
   * - ``OUT/timing_SS.log`` and so on
     - the log of each session

Timing setup
------------

Each session reads the database, the corner's Liberty views of the LVT, SLVT and RVT cells, the SRAMs' typical views (derated by 10% in the constraints) and the mode's constraints.

OpenSTA passes no clock edge through an ICG whose test enable is held at 1, because of the condition on the gate's clock arc in the kit's sequential views. In shift mode the session therefore reads copies of those views without that condition, written to ``OUT/liberty_SS/`` and so on, so that the gated registers are clocked as sign-off clocks them. Functional mode reads the kit's views unchanged.

The clock tree is taken as built when at least half of the register clock pins are driven by a buffer or an inverter. The constraints are then read with ``clock_tree_built`` set, so that clocks are propagated and port budgets count from the mean clock arrival. Otherwise the clocks are ideal, and the report says so.

With ``SPEF_DIR``, the corner's SPEF is read, and every net that has a load must be annotated. Without it, parasitics are estimated from the global routing guides where the database holds them, and from placement otherwise. Estimates put clock wires on M5, as the flow does. Parasitics are loaded before the constraints, so that the mean clock arrival is measured on them, and once more after them, because the timer otherwise keeps the net models that it built before ``set_load``. Recovery, removal and clock-gating checks are enabled.

Report
------

Path groups
   For each group, the worst setup and hold slack, the total negative slack, the number of failing endpoints, and the start and end point of the worst path. The register-file groups are made by ``define_regfile_groups`` from the patterns in the reports section of ``flow/config.tcl``. A start point named by a register is its clock pin, and an end point named by a register is any of its data pins.

   .. list-table::
      :header-rows: 1

      * - group
        - start points
        - end points
      * - ``regfile_read``
     - +65.4
     - +47.3
     - +424.7
     - +24.0
   * - ``regfile_bypass``
     - +13.4
     - +96.6
     - +394.4
     - +35.8
   * - ``regfile_write``
     - +350.9
     - +85.1
     - +637.1
     - +37.8
   * - ``ft_input``
     - +60.8
     - +53.9
     - +230.3
     - +18.3
   * - ``ft_stages``
     - +405.4
     - +92.7
     - +624.7
     - +53.8
   * - ``ft_output``
     - +227.7
     - +83.7
     - +328.5
     - +36.4

The register file's worst read path runs from the sequencer's read address to the vectoring pipeline's input register, and its worst bypass path, the block's worst setup path at SS, from the sequencer's ``write_source`` register through the bypass select to the same register. The feedthrough's input segment holds the worst setup path at TT (``ft_in_data[304]``) and at FF (``ft_in_data[340]``), and its paths carry the hold cells that the input's minimum delay of 0 needs at FF. None of these paths passes through an SRAM. In timing, every bit from ``ft_in_*`` to ``ft_out_*`` passes exactly two registers and nothing else reaches ``ft_out_*`` (``scripts/check_feedthrough.py`` on the final netlist of r41, 513 bits), and the bench run ``feedthrough`` checks the two-cycle latency in every cycle on RTL and on the final netlist (sign-off's bench and gate-simulation checks of r41).

Failures
--------

The script exits non-zero and writes no summary when a part of the report can't be made: ``DB`` or ``OUT`` unset, an unknown mode, a database that can't be read, a corner without a SPEF file or with a loaded net left unannotated, a cell without a timing view at the corner, a clock group without a setup or hold path, a clock that reaches no register, an interface with no port or with ports that reach no register, or a cell of no known Vt flavour. In functional mode a register-file group or a feedthrough segment without a setup or hold path fails the script too, and in shift mode a sequential view without the clock gate's condition does. The corner's report then says what could not be made. Negative slack and values over a limit are reported and do not fail the script.
