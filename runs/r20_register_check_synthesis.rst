r20: a synthesis that keeps every register's name
=================================================

Sign-off's ``rtl`` check fails on every layout so far through 49 RTL registers without a partner (constant bits that synthesis removed, sequencer registers merged into table reads) and 36 netlist flops without a name. Run r11 passed the check with ``-keepdc``, ``memory -nomap -nordff`` and the hierarchy flattened ahead of flop naming, and run r17 showed that the flattening renames 69 registers after the nets above them, which the flow's name patterns then miss.

Run r20 keeps the hierarchy through technology mapping, as the flow did before, and changes two steps of ``flow/synth.tcl``:

- generic synthesis is written out as its steps with ``-keepdc`` on every optimization and ``memory -nomap -nordff``, as in r11
- ``splitnets -ports`` on every module but the top, ahead of ``rename -wire``, so that a flop that drives a module's output port directly takes that bit's name (the top's ports stay buses, since the pin names are the block's interface)

A first form split the top's ports as well. The placement stage's scan stitching then found no ``scan_in[0]`` port, since each bit had become a port of its own with an escaped name.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 119 s
           note: compared only with scan_en = 0

The new synthesis then ran through ``make ci-flow`` (placement, the floorplan and scan checks, and ``signoff run --early``) on 3 threads in a scratch clone, beside the eco route of r19. The check ran on the floorplan database of the new netlist (``signoff run --only rtl`` with the floorplan database in place of the final one). Every register name of r15's netlist is found again, and one is new, ``u_engine.u_sequencer.rotation_slot``, which the old synthesis had merged.

.. list-table::
   :header-rows: 1

   * - figure
     - r15's synthesis
     - r20
   * - cells
     - 88,809
     - 89,765
   * - flops
     - 10,629
     - 10,694
   * - standard-cell area with scan (um2)
     - 
     - 11,666.3
   * - utilization of the outline fixed at RTL freeze
     - 52.7% after placement
     - 52.2% at floorplan
   * - ``rtl`` check
     - 2,327 of 10,656 registers differ
     - pass
   * - utilization after placement
     - 52.7%
     - 52.9%
   * - setup WNS at SS after placement, ``clk`` (ps)
     - +156.1
     - +133.2
   * - register-file groups after placement, read / bypass / write (ps)
     - +145.0 / +146.8 / +246.7
     - +135.8 / +115.7 / +359.6
   * - hold WNS after placement (ps)
     - +11.7
     - +11.4

The outline stays as it was fixed at RTL freeze, a core of 252.720 x 194.400 um. The flow used to derive it from each netlist; at 52% this netlist would give 253.584 um of width. ``flow/config.tcl`` now holds the frozen outline, and the floorplan stage prints the utilization that it gives.
