r01: trial synthesis
====================

The first synthesis of the full RTL, at ``USER_TONES`` = 6, mapped to ASAP7 LVT at SS with the flow's delay-oriented ABC script and a Kogge-Stone carry map (``make synth``, commit b82c35c).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``givens_engine`` in all
     - 62,466
   * - ``givens_regfile``
     - 21,074
   * - ``cordic_rotation``, each of two
     - 11,664
   * - ``cordic_vectoring``
     - 11,135
   * - ``angle_quantizer``
     - 4,856
   * - ``givens_sequencer``
     - 1,355
   * - ``channel_store``
     - 20,458
   * - ``feedback_buffer``
     - 2,342
   * - ``feedthrough_pipe``
     - 2,057
   * - ``sounding_ingest``
     - 515
   * - ``apb_registers``
     - 478
   * - whole block, flat
     - 86,742 (9,596 flops, 3,262 synthesis buffers)

The count is 1.7 times the requirements' estimate of about 50,000 cells. The area is closer to the plan: 10,216 um2 of standard cells, or 11,137 um2 with scan flops, against the plan's budget of about 9,000 um2. The delay mapping builds the register file's four 48:1 read selects and the 64 accumulators of the channel store from small two-input cells (13,000 NOR2 and 7,800 XOR2 in the whole block), which raises the count more than the area.

``USER_TONES`` stays at 6, the smallest value that meets the sounding time. Each step to 7 or 8 adds eight register-file entries with their read-select inputs and one more slot of angle words, which move the count further from the estimate (about 4,300 cells a step: 8 x 21,074 / 48 for the register file and 4,856 / 6 for the quantizer). No function was cut or added to change the count.
