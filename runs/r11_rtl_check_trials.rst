r11: RTL register check, two trials
===================================

Sign-off's ``rtl`` check failed in r09 because 2,327 registers' next states differ from the RTL, all through 49 RTL registers that have no partner in the netlist and 36 netlist registers without a name. Two ways to clear it were tried with ``signoff run --only rtl``, each in a scratch folder. Neither was adopted.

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

The check stays open. A synthesis that keeps constant flops through mapping and names the flops behind output ports, or RTL whose pipeline registers carry no bit that is constant after the first stage, would be the next attempt; neither was run.
