r22: clock gates sized for their load
=====================================

Run r22 is a trial in a scratch clone on 3 threads, beside the detailed route of run r21. It took r21's placement (commit 47298fe) through the clock tree and global route with the clock gates sized, and stopped there.

Cause
-----

At r21's global route, setup missed by 30.4 ps at SS on 15 paths from the channel store's update registers to its write registers. The launch clock arrived at 685 ps and the capture clock at 467 ps. The update registers sit behind ``u_store.u_update_gate``, an ICGx1 that drove a 20.5 fF net at 262 ps of slew:

.. code-block:: text

     1   20.5  261.6  116.4  395.9 ^ u_store.u_update_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     ...
    20   20.8   46.1   86.3  676.8 ^ clkbuf_leaf_5_u_store.u_update_gate.gated_clk/Y (BUFx8_ASAP7_75t_L)
                51.1    8.4  685.3 ^ u_store.update_sample[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     ...
                             -30.4   slack (VIOLATED)

Every clock gate comes from synthesis as an ICGx1, and the flow keeps ICG cells out of repair. The leaf balancing can only delay an early leaf. For a late one it moves the leaf's driver up one level, and behind a gate that adds the leaf buffer to the gate's own load. On r21's tree a register-file entry's gate drove eight buffers at 400 ps of slew, and the leaves ended between 455.4 and 649.1 ps against a mean of 484.7 ps.

Fix
---

After the first balancing, the clock-tree stage sizes each clock gate from ICGx1 up to ICGx5 until its output slew at SS is at most 60 ps, and then balances the leaves again (``flow/cts.tcl``). 30 gates were resized.

.. code-block:: text

   leaf clocks: 328 delay buffers, 114 drivers raised, leaves 455.4 to 649.1 ps, mean 484.7 ps
   clock gates: 30 resized
   leaf clocks, round 0: mean 480.1 ps, target 480.1 ps, 117 early and 0 late leaves
   leaf clocks: 137 delay buffers, 0 drivers raised, leaves 465.3 to 509.8 ps, mean 484.3 ps
   [INFO RSZ-0032] Inserted 10927 hold buffers.

.. list-table:: r21 against r22 (ps at SS on the flow's estimates, hold at FF)
   :header-rows: 1

   * - figure
     - r21
     - r22
   * - leaf clock arrivals
     - 455.4 to 649.1
     - 465.3 to 509.8
   * - hold buffers at the clock-tree stage
     - 13,863
     - 10,927
   * - clock tree: setup clk, read, bypass, write
     - +72.5, +60.8, +90.2, +313.1
     - +85.0, +111.6, +88.6, +306.8
   * - clock tree: slew violations, utilization
     - 17, 55.8%
     - 0, 55.4%
   * - global route: setup clk, read, bypass, write
     - -30.4, +31.3, +98.7, +247.6
     - +28.4, +107.1, +122.5, +199.7
   * - global route: hold worst, total
     - -78.6, -19,228
     - -56.0, -10,930
   * - global route: slew violations, overflow
     - 37, none
     - 17, none
   * - global route: wire length, utilization
     - 948,517 um, 55.9%
     - 938,476 um, 55.5%

The change was adopted. It has not been routed in detail or signed off, and run r21's layout was built without it.
