Run r42: the signed-off flow repeated on a new machine
======================================================

Run r42 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=14`` in a fresh clone of commit 74acd73 with an empty build folder. The machine that had built r41 was replaced, and no earlier build folder was kept. Between e961575 (r41) and 74acd73 only documents, run records and ``signoff/pending`` changed, so the flow's inputs are those of r41, and sign-off now runs with no pending row. The run shows that the committed files rebuild the signed-off block and that one ``make signoff`` ends SIGNOFF PASS.

Result
------

.. code-block:: text

   placement:    hold: worst 11.5 ps, total 0.0 ps
   clock tree:   hold: worst 13.6 ps, total 0.0 ps
   global route: hold: worst 10.5 ps, total 0.0 ps
   [INFO DRT-0199]   Number of violations = 17172.   (then 1904, 1045, 13, 0)
   PASS  record       16 of 16 items passed
   SIGNOFF PASS tomball_snd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every stage summary equals r41's. Sign-off's output (``r42_signoff.txt``) holds the same items and notes as ``r41_signoff.txt`` in another order, its figures line is the same, and the timing summary of ``scripts/timing_report.tcl`` repeats r41's at SS and FF. The layout picture that the finish stage writes is byte for byte ``r41_final.png``. The project's own checks passed (four-state reset, scan shift through 16 chains of 10,719 flops, feedthrough, Vt mix with 82 SLVT cells).

Wall time
---------

The new machine is faster at the same thread counts.

.. list-table::
   :header-rows: 1

   * - step
     - r41
     - r42
   * - stages, empty build to hand-off views
     - 4 h 24 min
     - 2 h 35 min
   * - detailed route
     - 2 h 29 min, 38.0 GB
     - 1 h 33 min, 38.7 GB
   * - sign-off
     - 28 min
     - 21 min
   * - own checks
     - 11 min
     - 7 min
   * - whole ``make signoff``
     - about 5 h 3 min
     - 3 h 3 min

Nothing failed and nothing was skipped. Hold at FF stays at +3.3 ps on ``u_engine.u_regfile.entry_data[549]`` (scan input), below the swap stage's own 5 ps aim, as in r41.
