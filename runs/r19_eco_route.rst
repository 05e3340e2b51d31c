r19: the eco route of the whole block, finished
===============================================

Run r19 is ``make signoff`` in the clean clone at commit 3f1fea3, which writes the routed database ahead of fill and places fillers of both flavours (run r16). Make started from the eco route, since the repair's inputs were unchanged, and read r16's repair database.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16204.
   [INFO DRT-0199]   Number of violations = 1700.
   [INFO DRT-0199]   Number of violations = 925.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 27:19:16, elapsed time = 02:32:56, memory = 32607.83 (MB), peak = 37538.60 (MB)
   [INFO DPL-0001] Placed 137062 filler instances.

The route has 724,362 um of wire and 956,847 vias. The finish stage's own report, on wires extracted in its session at SS, is the first timing of a repaired layout:

.. code-block:: text

   group                   WNS          TNS  failing  worst path
   clk                  -112.3      -5318.3       83  u_store.fetch_symbol[2]$_DFF_P_/QN -> u_store.stored_word[2][230]$_SDFF_PP0_/D
   regfile_bypass         60.9          0.0        0  u_engine.u_sequencer.write_addr[1]$_SDFFCE_PP0P_/QN -> u_engine.u_rotation_real.input_y[9]$_DFF_P_/D
   regfile_read           74.9          0.0        0  u_engine.u_sequencer.read_addr[2]$_DFFE_PP_/QN -> u_engine.u_rotation_imaginary.input_x[4]$_DFF_P_/D
   regfile_write         203.6          0.0        0  u_engine.u_rotation_imaginary.out_x[3]$_DFF_P_/QN -> u_engine.u_regfile.entry_data[561]$_DFF_P_/D
   hold: worst -26.2 ps, total -245.1 ps
   electrical: 13 slew, 0 capacitance, uncounted fanout violations

The eco stage's hold repair broke setup. On the worst path, three of its delay cells (HB4xp67) sit on the store's fetch-select net ahead of the buffer tree that fans it out to the stored words, one of them driving five loads (20.5 fF) with a 286 ps slew. The repair judged setup on the route stage's SPEF, where the new nets have no parasitics, and the new cells were legalized away from their nets. The 44 hold cells on the ten worst paths of the report are all of this kind.
