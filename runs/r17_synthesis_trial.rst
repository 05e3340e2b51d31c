r17: the register-check synthesis taken to placement
====================================================

Run r11 found a synthesis that passes sign-off's ``rtl`` check on a floorplan database: generic synthesis written out as its own steps with ``-keepdc``, ``memory -nomap -nordff``, and the hierarchy flattened ahead of flop naming and technology mapping. Run r17 took that synthesis through floorplan, scan, power grid and placement, in a scratch clone of commit 7b27f0b with only ``flow/synth.tcl`` changed, on 3 threads beside the eco route of r16.

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (as built)
     - r17
   * - cells after synthesis
     - 88,809
     - 77,676
   * - flops
     - 10,629
     - 10,694
   * - standard-cell area with scan (um2)
     - 
     - 10,269.1
   * - core at 52% and 1.3 to 1 (um)
     - 252.720 x 194.400
     - 246.240 x 190.080
   * - utilization after placement
     - 52.7%
     - 52.8%
   * - setup WNS at SS after placement, ``clk`` (ps)
     - +156.1
     - +82.0
   * - register-file groups after placement, read / bypass / write (ps)
     - +145.0 / +146.8 / +246.7
     - +507.1 / +157.6 / +481.1
   * - hold WNS after placement (ps)
     - +11.7
     - +11.4

The placement slack is not comparable as it stands. Flops are named after the net they drive once the hierarchy is flattened, so a register that drives a module's output takes the name of the net above it. The sequencer's read addresses become ``u_engine.read_addr[*]``, the feedthrough's second stage ``ft_out_data[*]``, and the core reset synchronizer's output ``core_rst_n``. Counting each bus once, 69 of the 374 register names of r15's netlist are gone, and 130 names are new, the registers that r15's synthesis had removed among them. The flow's name patterns (register-file path groups, port registers, feedthrough placement, scan exclusions) and sign-off's crossing entries still name the old registers, so in r17 the register-file read group no longer starts at the sequencer's address registers, and the worst ``clk`` path is the register-file write that the old patterns had placed in the write group.

Adopting this synthesis therefore needs flop names that keep the module of the register (naming ahead of flattening, with port wires split), or every pattern moved to the flat names, and then a run from synthesis. The ``rtl`` check has been seen to pass only with the flat names (r11). The outline follows the netlist and would shrink by 6.5 um in width.
