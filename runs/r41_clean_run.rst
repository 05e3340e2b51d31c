Run r41: clean build with the scan-input and port-register fixes
================================================================

Run r41 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=14`` in a fresh clone of commit e961575 with an empty build folder. That commit carries the three fixes for run r39's misses (``r38_sram_clock_branches.rst``). Commit 43fb922 starts each scan chain behind its port's input buffer. Commit c9ee865 gives the scan inputs 20 ps more in the last hold pass on the final global route. Commit 082b475 moves a late port register up the tree only where the new net's driver lies within 30 um.

Stages
------

Placement repeats r39's: the stage summaries are identical, with setup +56.9 ps, hold +11.5 ps and 52.9% utilization. The clock tree and global route equal trial r40's.

.. code-block:: text

   port registers: 111 clock delay buffers, 5 registers moved up one tree level
   macros ahead of the mean: 76.0 to 93.9 ps at SS, 47.0 to 57.9 ps at FF
   clock tree:    setup +24.5 ps, hold +13.6 ps
   global route:  setup +22.9 ps (bypass +21.6, read +66.0, write +326.1), hold +10.5 ps, 0 slew
   hold cells after the final pass: port_input 4081 port_output 0 scan 2148 sram 0 register 3097
   [INFO DRT-0199]   Number of violations = 17172.   (then 1904, 1045, 13, 0)

The detailed route converged in its fifth pass with no violation. The stage took 2 h 29 min at a peak of 38.0 GB. On the extracted wires, the swap stage changed 12 cells: 2 for hold, 9 to SLVT for setup and 1 for slew.

.. code-block:: text

   eco_swap: SS setup 13.4 ps (u_engine.u_vectoring.input_y[9]$_DFF_P_/D), hold 18.1 ps (u_engine.u_vectoring.g_iteration[11].stage_z[2]$_DFF_P_/SI)
   eco_swap: TT setup 171.2 ps (u_feedthrough.stage1_data[304]$_DFF_P_/D), hold 10.0 ps (u_engine.u_vectoring.g_iteration[15].stage_z[15]$_DFF_P_/SI)
   eco_swap: FF setup 230.5 ps (u_feedthrough.stage1_data[340]$_DFF_P_/D), hold 3.3 ps (u_engine.u_regfile.entry_data[549]$_DFF_P_/SI)

No scan input is among the worst hold endpoints. The swap stage's hold round aims at 5 ps. At FF it left one scan input of the register file at +3.3 ps.

Sign-off
--------

At e961575, sign-off ended SIGNOFF FAIL with 27 checks passed. Every item of every check passed except the three rows of ``signoff/pending``, which sign-off fails once nothing fails under them:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/port_buffers: nothing fails under the pending row tomball_snd:electrical:port_buffers: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/hold/*: nothing fails under the pending row tomball_snd:slack:hold/*: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row tomball_snd:clocks:slew/*: remove the row
   PASS  record       16 of 16 items passed

Commit b5a5fdf removes the file. It changes no input of the flow, and ``signoff run signoff/tomball_snd.toml -j 12`` on r41's build then ran again at that commit (its whole output is ``r41_signoff.txt``):

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS tomball_snd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures from r41's sign-off:

- setup: +13.4 ps at SS, +171.7 ps at TT and +230.3 ps at FF in functional mode; shift mode +470.0 ps at SS
- hold: +18.1 ps at SS, +10.0 ps at TT and +3.3 ps at FF, in both modes
- port skew: 41.2 ps at SS, 26.7 ps at TT and 22.1 ps at FF
- clock-pin slew: 36.0 ps at TT
- port buffers: every port meets a buffer first
- drop: 1.74% on VDD and 1.61% on VSS
- power: 64.6 mW
- DRC 0, LVS pass, 0 router violations
- gate simulation: 22 of 22 runs
- mutants: 28 of 30 and 19 of 20
- excepted endpoints: 204, equal to the record

The project's own checks passed: four-state reset, scan shift through all 16 chains of the final netlist, feedthrough (513 bits, two registers each) and the Vt mix (82 SLVT cells, 0.1%).

Compared with r39:

- The restitch now leaves the scan ports loading only their input buffers.
- The ten FIFO registers stay on their own leaf, and the worst clock pin moves from 93.7 ps to 36.0 ps.
- The worst hold at SS moves from -6.1 ps on ``scan_in[7]`` to +18.1 ps inside the vectoring pipeline.
