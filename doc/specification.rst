Tomball-SND specification
=========================

Tomball-SND is the uplink sounding separator and steering-angle compressor of a Wi-Fi 7 access point. One ASAP7 hard macro, ``tomball_snd``, serves one 80 MHz segment, and the chip carries four of them. After a trigger frame, up to four stations send eight spatial streams at once over eight LTF symbols, spread by the 8x8 P matrix of the standard. The block accumulates the P-matrix inversion for every fourth tone in a channel store, then turns each user's 4x2 channel block into the compressed steering angles of the 802.11be MU codebook (7-bit phi, 5-bit psi) and streams one 64-bit word per user-tone to the MAC's report builder. A 512-bit receive sample bus and its valid pass through the block with exactly two register stages.

The core clock ``clk`` runs at 1.0 GHz and the APB clock ``pclk`` at 100 MHz, asynchronous to it. The ports, registers and the outcome of every request that can meet another are specified in the interface document. The unit boundaries are in the microarchitecture document.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - order
     - unit
     - function
   * - 1
     - ``sounding_ingest``
     - takes the FFT stream, keeps tones that are multiples of 4, tracks symbol boundaries and the store state
   * - 2
     - ``channel_store``
     - four 256x256 SRAMs, one per stream pair, accumulated in place for each kept tone
   * - 3
     - ``givens_sequencer``
     - walks users, then tones, loads one 4x2 block into a free slot and issues a fixed modulo schedule
   * - 4
     - ``givens_regfile``
     - 48 complex entries, four read and two write ports, read with bypass in one cycle
   * - 5
     - ``cordic_vectoring``
     - one pipeline: magnitude and angle of a vector
   * - 6
     - ``cordic_rotation``
     - two pipelines: rotation of a vector by an angle
   * - 7
     - ``angle_quantizer``
     - one angle word per slot, codes and packing
   * - 8
     - ``feedback_buffer``
     - 1024 x 64 FIFO over four 256x64 SRAMs and the feedback stream
   * - 9
     - ``apb_registers``
     - map, start and status, and every crossing between the two clocks
   * - 10
     - ``feedthrough_pipe``
     - 513 bits, two stages

Sounding input
--------------

Each LTF symbol arrives as 1000 beats, tones -500 to -1 and then 1 to 500, with ``snd_tlast`` on the last beat and the LTF index in ``snd_tuser``. Beat b carries tone b - 500 for b < 500 and tone b - 499 otherwise. The kept tones are -500, -496, ..., -4 and 4, 8, ..., 500, 250 in all, and kept-tone index k counts them from 0 in that order. Kept beats are 0, 4, ..., 496 and 503, 507, ..., 999, so within a symbol they are at least 4 beats apart, and across a symbol boundary (beat 999, then beat 0) they can be 1 cycle apart.

Each beat holds four receive chains. Chain r (0 to 3) occupies ``snd_tdata[24r+23:24r]``, with the 12-bit signed I part in the low half and the Q part in the high half.

P-matrix accumulation
---------------------

Stream s = 2p + c belongs to pair p (0 to 3) and column c (0 or 1). The P matrix is

.. code-block:: text

   P4 = [ 1 -1  1  1 ]      P8 = [ P4  P4 ]
        [ 1  1 -1  1 ]           [ P4 -P4 ]
        [ 1  1  1 -1 ]
        [-1  1  1  1 ]

with rows indexed by stream and columns by LTF symbol. For a kept beat of symbol n, every element (r, c) of pair p is updated as ``acc = acc + P8[2p+c][n] * y_r``, separately for I and Q. Symbol 0 writes ``P8[2p+c][0] * y_r`` without reading, so no clear is needed. The common factor 1/8 is dropped, because angles do not depend on scale. An element is 16 bits, I and Q each, and cannot overflow, since eight 12-bit terms sum to at most 16,384 in magnitude.

A store word holds one tone of one pair. Element (r, c) lies in bits ``32*(4c+r) +: 32``, with I in the low 16 bits and Q in the high 16 bits, so column 0 fills bits 127:0.

A kept beat reads all four macros in its cycle, adds its terms two cycles later, and writes the registered sums three cycles after the read. The sums are registered so that the 16-bit add and the macro's write-data setup do not share one cycle. When a write falls in the cycle of the next kept beat's read, which happens when beat 0 follows beat 999 after exactly two idle cycles, the read goes first and the write follows one cycle later with its data held. The next kept beat is at least four cycles later, so a write is never delayed twice.

Steering-angle arithmetic
-------------------------

The arithmetic is fixed, so the RTL is bit-exact against the reference model.

Numbers
   Data are 18-bit two's complement. Angles are 18-bit binary angles, where 2^18 stands for 2 pi; an angle read as signed lies in [-pi, pi). A store element is sign-extended from 16 to 18 bits when it is loaded. ``a >>> i`` is an arithmetic shift right, that is ``floor(a / 2^i)``.

Arctangent table
   ``A[i] = round(atan(2^-i) * 2^18 / (2 pi))`` for i = 0 to 17: 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Gain correction
   ``G = round(2^17 / K) = 79594``, with ``K = prod(sqrt(1 + 2^-2i))`` over i = 0 to 17. A value v is corrected to ``(v * G + 2^16) >>> 17``, which rounds half up.

Vectoring ``V(x, y)`` gives magnitude m and angle a
   1. If x < 0, start from (-x, -y) with z = 2^17, else from (x, y) with z = 0.
   2. For i = 0 to 17: if y >= 0, then x, y, z become ``x + (y >>> i)``, ``y - (x >>> i)``, ``z + A[i]``; else ``x - (y >>> i)``, ``y + (x >>> i)``, ``z - A[i]``. Both new values use the old x and y. z is kept modulo 2^18.
   3. m is the corrected x, and a is z.

Rotation ``R(x, y, t)`` rotates (x, y) by the angle -t
   1. z = -t modulo 2^18, read as signed. If z >= 2^16 or z < -2^16, start from (-x, -y) with z = z - 2^17 (modulo 2^18, read as signed), else from (x, y).
   2. For i = 0 to 17: if z >= 0, then x, y, z become ``x - (y >>> i)``, ``y + (x >>> i)``, ``z - A[i]``; else ``x + (y >>> i)``, ``y - (x >>> i)``, ``z + A[i]``.
   3. The results are the corrected x and y.

No step overflows, because every vector that the engine handles has a norm of at most that of a store column, 46,341, and its CORDIC growth stays below 2^17.

Angles of one user-tone
   Let ``h[k][c]`` (k = 1 to 4) be the complex elements of the user's pair, with ``Re`` and ``Im`` their I and Q parts. The engine computes, in the order the schedule allows:

   1. ``(m_k, a_k) = V(Re h[k][1], Im h[k][1])`` for k = 1 to 4.
   2. ``(r_2, p_21) = V(m_1, m_2)``, ``(r_3, p_31) = V(r_2, m_3)``, ``(-, p_41) = V(r_3, m_4)``.
   3. ``g_k = R(Re h[k][2], Im h[k][2], a_k)`` as a complex value, for k = 1 to 4.
   4. For (l, p) in (2, p_21), (3, p_31), (4, p_41), in that order: ``(Re g_1, Re g_l) = R(Re g_1, Re g_l, p)`` and ``(Im g_1, Im g_l) = R(Im g_1, Im g_l, p)``.
   5. ``(n_k, b_k) = V(Re g_k, Im g_k)`` for k = 2 to 4.
   6. ``(s_3, q_32) = V(n_2, n_3)``, ``(-, q_42) = V(s_3, n_4)``.

   Step 1 and step 3 remove the phases of column 1, step 4 applies the three Givens rotations that bring column 1 onto the first axis, and steps 5 and 6 decompose what remains of column 2. Every step is a unitary row operation, and angles are invariant to scale and to a common column phase, so these angles equal those of the orthonormal columns of the QR decomposition of the user's block.

Codes
   Phi and psi both step by pi/64, with code points at (k + 1/2) pi/64. The code of an angle is therefore ``floor(angle / (pi/64))``, the top 7 bits of an 18-bit binary angle.

   * phi: ``phi_k1 = ((a_k - a_4) mod 2^18) >> 11`` for k = 1 to 3, and ``phi_k2 = ((b_k - b_4) mod 2^18) >> 11`` for k = 2 and 3, taken modulo 128.
   * psi: the angles p_21, p_31, p_41, q_32 and q_42 are read as signed. A negative angle codes as 0, which can happen when a magnitude is zero or nearly so. Otherwise the code is ``min(angle >> 11, 31)``.

Packing
   One 64-bit word holds one user-tone, from bit 0: phi11, phi21, phi31 (7 bits each), psi21, psi31, psi41 (5 bits each), phi22, phi32 (7 bits each), psi32, psi42 (5 bits each), which fill bits 59:0, then the user index in bits 61:60. Bits 63:62 are 0. A user with one stream fills only the six column-1 angles, and bits 59:36 are 0.

Engine schedule
---------------

The engine has ``USER_TONES`` slots, 6 in this design, and the register file has 8 entries for each slot. A slot holds one user-tone from its load until its word is packed. The sequencer runs a static modulo schedule with initiation interval ``II = ceil(192 / USER_TONES)``, 32 cycles for 6 slots, and starts at most one user-tone in each interval. The slots take turns, one interval each. An interval in which no user-tone is ready, or in which the feedback buffer has no free entry to reserve, leaves its slot empty, and the schedule still runs for the slots already loaded.

One user-tone needs 12 vectoring and 10 rotation operations, 8 load writes and 22 result writes. Each vectoring result writes its magnitude to the register file (I = magnitude, Q = 0) and its angle to the slot's angle word. A rotation takes its angle from the slot's angle word. The two rotations of a Givens step issue in the same cycle, the real parts on one pipeline and the imaginary parts on the other, and write both entries together. Every operation is issued in cycle t, reads the register file in cycle t and writes its result in cycle t + 22.

The schedule is one table, built and checked by the model (``model/schedule.py``) for every ``USER_TONES`` from 4 to 8, and written into the RTL by the same script. In every cycle modulo the interval it uses at most four read ports, two write ports, one vectoring and two rotation issues, and no entry is written while a later operation still has to read it. The whole schedule of one slot fits in ``USER_TONES * II`` cycles, so a slot is free again when its turn comes round.

.. list-table::
   :header-rows: 1

   * - ``USER_TONES``
     - II
     - reads
     - writes
     - vectoring issues
     - rotation issues
     - slot span
   * - 4
     - 48
     - 27 of 192
     - 30 of 96
     - 12 of 48
     - 10 of 96
     - 161 of 192
   * - 5
     - 39
     - 27 of 156
     - 30 of 78
     - 12 of 39
     - 10 of 78
     - 164 of 195
   * - 6
     - 32
     - 27 of 128
     - 30 of 64
     - 12 of 32
     - 10 of 64
     - 162 of 192
   * - 7
     - 28
     - 27 of 112
     - 30 of 56
     - 12 of 28
     - 10 of 56
     - 182 of 196
   * - 8
     - 24
     - 27 of 96
     - 30 of 48
     - 12 of 24
     - 10 of 48
     - 181 of 192

The span runs from the load read to the cycle in which the word is packed. The table follows these rules:

* Read ports 0 and 1 feed the vectoring pipeline and ports 2 and 3 the rotation pipelines, so only a 2:1 select sits between the register file and each CORDIC input.
* Write port 0 takes the column-1 loads, the magnitudes and the first row of each Givens step, and port 1 the column-2 loads, the phase-rotation results and the other Givens row.
* Store element (r, c) is loaded into entry 4c + r of the slot, and each result overwrites the entry of its last input.
* A rotation issues at least 23 cycles after the vectoring that gives its angle, so the angle word needs no bypass, and at most one rotation instruction reads the angle word in a cycle (a phase rotation on pipeline 0, or a Givens step on both).
* The load writes fall in cycles 2 to II after the load read, while the store's read register holds the word.
* Phi codes are formed when the row-4 angle of their column arrives, and psi codes as each angle arrives. The word is packed 23 cycles after the slot's last vectoring issue.

Size
----

Six slots are the fewest that meet the sounding-time target, because four and five give an interval of 48 and 39 cycles and a sounding of about 56,000 and 47,000 cycles against the limit of 42,000. Synthesis at ``USER_TONES`` = 6 gives about 90,000 cells (89,757 in runs r23 and r24), of which the register file takes about 21,000 and the channel store's 64 accumulators about 20,000. The planned size of the block is therefore about 90,000 cells. The requirements' figure of about 50,000 was an estimate made before synthesis. The ``cells`` setting of the sign-off limits (100,000) is a ceiling on synthesis, which may reach at most 1.5 times that setting, and not a target.

User order
----------

The sounding's map gives each pair a user index (0 to 3) and a stream count Nc. Nc = 2 uses both streams of the pair, Nc = 1 only its first (column 0), and Nc = 0 or 3 leaves the pair inactive. The sequencer walks the active pairs in order of user index, and pairs of equal user index in pair order, and for each pair the tones 0 to 249. Words leave in the same order, so each pair's 250 words are contiguous, and ``fb_tlast`` marks each pair's last word.

At one Nc = 2 user-tone every 32 cycles, a sounding of four such users fed back to back takes 8 x 1000 input cycles, 1000 x 32 engine cycles and about 220 cycles of pipeline, about 40,200 cycles in all.

Control
-------

Software writes MAP and then sets CTRL.START. The start is a four-phase request and acknowledge from ``pclk`` to ``clk``. The map is copied into a holding register when START is written, and stays there unchanged until the handshake has finished, so the core captures a stable map and a later MAP write never changes a pending or running sounding.

The core acknowledges a request only when the channel store is free, that is once the sequencer has loaded the last tone of the previous sounding. It then captures the map and arms the ingest. The next sounding may therefore arrive while the engine drains the previous one. Each slot carries its user index and Nc to the quantizer.

The ingest marks the first beat after a core reset, and the beat after every accepted TLAST, as the first beat of a symbol, whether or not a sounding is armed. An armed sounding begins at a first beat with ``snd_tuser`` = 0. Within a sounding, every beat must carry the expected LTF index, TLAST must come with beat 999 and only there. A beat that breaks one of these rules aborts the sounding, and the error code goes to STATUS. The ingest disarms after the eighth TLAST or an abort. Beats accepted outside a sounding are dropped and counted.

Resets
------

``rst_n`` and ``presetn`` are asynchronous to their clocks. Each passes through a two-flop ``reset_sync`` in its own domain, and the synchronized reset acts synchronously. The core units take their reset from one more register after the synchronizer, and ``snd_tready`` comes from a copy of that register. The stream output valids take the synchronizer's output one cycle ahead, so ``snd_tready``, ``fb_tvalid`` and ``ft_out_valid`` are low in every cycle of a core reset, the first included. The clocks must run during reset, and both resets must be asserted at power-up. The Interface, section Resets and readiness, gives the shortest low pulse on each reset.

.. list-table::
   :header-rows: 1

   * - event
     - core domain
     - APB domain
   * - ``rst_n`` alone
     - sounding aborted, store freed, FIFO emptied, ``snd_tready``, ``fb_tvalid`` and ``ft_out_valid`` low until reset ends
     - registers kept, STATUS.CORE_RESET set, a pending start withdrawn
   * - ``presetn`` alone
     - a running sounding completes, no start is taken that was not written before the reset
     - registers to their reset values, ``apb_pready`` low during reset
   * - both at once, as at power-up
     - as for ``rst_n`` alone
     - as for ``presetn`` alone, and DROPPED is 0 after both

After its reset the core holds a reset flag until the APB side has acknowledged it through a synchronized handshake, so software sees every core reset once, however few cycles it lasts. An acknowledge that arrives during the reset clears the flag when the reset ends, and one still high from an earlier reset holds the flag hidden until it falls. DONE and ERROR cross as four-phase requests, and DROPPED as a mailbox that copies the count reached before a core reset. The core-side flops of these crossings are reset only while both resets are asserted, the APB reset being synchronized into ``clk`` for this, so that an update from before a core reset, or from just after an APB reset, still arrives. The core acts on a start request only after it has seen the request low since its reset ended and its reset flag has been cleared, so a reset of either domain cannot start a sounding.

``rst_n`` is also the ARESETn of both streams. The FFT's output and the report builder's input reset with the block, and a report cut by a reset is dropped at both ends, when ``rst_n`` is low for at least the shortest pulse that the Interface allows.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - case analysis
   * - ``func``
     - 1.0 ns
     - 10 ns
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. Timing closes at SS, 0.63 V, 100 C with 5% on-chip variation, and hold also at FF. Crossings between ``clk`` and ``pclk`` and the asynchronous resets are bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns with false hold paths. Full scan has 15 chains on ``clk`` and one on ``pclk``. ``scan_en`` also drives the test enable of every clock gate.
