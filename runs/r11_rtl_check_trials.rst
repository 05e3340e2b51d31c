r11: RTL register check, four trials
====================================

Sign-off's ``rtl`` check failed in r09 because 2,327 registers' next states differ from the RTL, all through 49 RTL registers that have no partner in the netlist and 36 netlist registers without a name. Four ways to clear it were tried with ``signoff run --only rtl``, each in a scratch folder, the later ones on a floorplan database of the trial's netlist. The last passes; it is not yet adopted, since it changes the netlist that the frozen outline was derived from.

The first listed the 49 registers under two ``[[retimed]]`` entries (the removed CORDIC bits, and the merged sequencer registers with the register-file write enables), on the final netlist of r09. The check still failed with the same 2,327 registers. What the listed registers feed rests on random runs, and those runs start the RTL's copies of the removed bits at random values, while the netlist holds them at the constant that synthesis proved.

.. code-block:: text

   fail registers: 2327 of 10656 registers' next states differ from the RTL
   note: no register of [[retimed]] reaches these, so they must be proved: u_engine.u_sequencer.angle_code[0], ...

The second kept every register through generic synthesis (``setattr -set keep 1 t:$*dff*`` ahead of ``synth``), checked on a floorplan database of that netlist. It added 48 flops (10,677 against 10,629). The merged sequencer registers now have partners, but synthesis still removed 25 constant bits of the CORDIC pipelines and the quantizer, presumably after the technology mapping, where the attribute no longer holds. The register-file write enables are still named after the sequencer's registers, and 34 flops stay unnamed. These appear to be the flops that drive a module's output port directly (``u_engine.read_addr[11]`` is driven through an inverter from one of them), which ``rename -wire`` does not name, since the port is a wider wire than the flop drives.

.. code-block:: text

   fail registers: 2282 of 10669 registers' next states differ from the RTL
   note: 27 registers of the RTL have no partner: u_engine.u_vectoring.g_iteration[17].stage_z[0], ...
   note: 36 registers of the final netlist have no partner: _127778_, _127779_, ...

.. list-table::
   :header-rows: 1

   * - trial
     - flops
     - RTL registers without partner
     - netlist registers without partner
     - registers that differ
   * - r09 as built
     - 10,629
     - 49
     - 36
     - 2,327
   * - ``[[retimed]]`` entries
     - 10,629
     - 49
     - 36
     - 2,327
   * - every register kept in generic synthesis
     - 10,677
     - 27
     - 36
     - 2,282

The third trial wrote the generic synthesis out as its steps, with ``-keepdc`` on every optimization, so that no flop whose first value is unknown becomes a constant. It kept every constant bit (10,732 flops). The 38 flops still unnamed fed the sequencer's address and angle registers from its schedule tables: ``memory_dff`` had merged the registers behind those table reads into memory read ports, and ``memory_map`` made new, unnamed flops of them. Flattening ahead of the flop naming also gave the flops the flat names that the check reads (``u_engine.read_addr[11]``, ``u_engine.u_regfile.write_enable[0]``), with the technology mapping then done on the flat design.

The fourth trial added ``memory -nomap -nordff``, so that no register is merged into a read port, and the check passed:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 116 s

.. list-table:: Netlists of the third and fourth trials against r09's
   :header-rows: 1

   * - netlist
     - flops
     - cells
     - area with the macros (um2)
     - rtl check
   * - r09 (hierarchical mapping)
     - 10,629
     - 88,809
     - 24,537
     - 2,327 registers differ
   * - ``-keepdc``, flat mapping
     - 10,732
     - 77,787
     - 
     - 1,877 registers differ
   * - ``-keepdc``, ``-nordff``, flat mapping
     - 10,694
     - 77,675
     - 23,249
     - pass

The check stays open for the layout. Adopting the fourth synthesis changes the netlist behind the outline that was fixed at RTL freeze (12% less standard-cell area, 10,556 against 9,268 um2 beside the macros' 13,981), so it needs the outline decided first, and then a whole run from synthesis; its timing was not measured.
