Verification
============

The reference model (``model/``) is the arithmetic's definition in executable form. The top-level testbench (``tb/tomball_snd_tb.sv``) is written from the interface document alone and checks every feedback word bit for bit against words that the model made from the same channel. Each unit also has a bench of its own under ``tests/unit/``. The sign-off tool runs the top-level bench on the RTL and on both netlists, measures coverage and draws mutants. The project's own scripts cover what the tool does not measure.

Reference model
---------------

``model/cordic.py`` holds the CORDIC arithmetic, ``model/tomball_snd_model.py`` the accumulation, the angles of one user-tone, the codes, the packing and the user order, and ``model/schedule.py`` builds and checks the engine's schedule for every ``USER_TONES`` from 4 to 8. ``make model`` runs their tests:

* CORDIC magnitude and angle against floating point, at random and at the quadrant boundaries.
* The angles of 4,000 random 4x2 blocks, rebuilt into V by the standard's Givens form, against the orthonormal columns of a floating-point QR, unquantized and quantized.
* Codes at their boundaries, psi near 90 degrees and psi of a zero magnitude.
* The P matrix and an exact recovery of 8 H from a noiseless sounding.
* Every schedule: ports, pipelines, latencies, entry lifetimes and the slot span, and seven broken tables that the checker must reject.
* The committed test cases against the generator.

``model/make_cases.py`` writes the four cases under ``tests/cases/`` (``workload``, ``mixed``, ``faded``, ``second``): the beats of one sounding, the MAP value and the expected words with their TLAST.

Top-level testbench
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - four Nc = 2 users back to back at full rate with ``fb_tready`` high, every word bit for bit, and ``FIGURE sounding_cycles`` from the first beat to the last word; it gives the activity for power
   * - ``resets``
     - a core reset during ingest and during a stalled drain, ``rst_n`` low across one to three ``clk`` edges with a start pending (one and two lie below the Interface's minimum width, kept as a robustness case), an APB reset during a sounding, a beat or access in the first cycle after each reset, and CORE_RESET set once for each long core reset, cleared inside or just after it
   * - ``feedthrough``
     - random single beats and bursts across resets, and a beat every cycle across one-cycle core resets from ``rst_n`` low across one edge, below the Interface's minimum width: two cycles of latency and the data hold, every cycle
   * - ``backpressure``
     - random ``fb_tready`` and one stall across two soundings, with the FIFO full
   * - ``malformed``
     - each abort code followed by a clean sounding, DROPPED, and symbols one and two idle cycles apart
   * - ``arming``
     - a start acknowledged in mid-symbol and the first sounding after a core reset
   * - ``mixed``
     - Nc = 1 and inactive pairs, and a map with no active pair
   * - ``faded``
     - psi at 0 and near 90 degrees, with random idle cycles between beats
   * - ``apb``
     - reset values, read-back, unmapped addresses, W1C, START while pending and during a drain, MAP written while a start is pending, and accesses whose setup phase meets the end of an APB reset (``presetn`` low across two to six ``pclk`` edges; two lie below the Interface's minimum width and are kept as a robustness case)
   * - ``dropped``
     - 66,000 beats outside a sounding: DROPPED read while it counts, exact at 17,000 and 50,000 beats, held at 65,535, and 0 after a core reset; during a long core reset it holds the count of beats taken before it
   * - ``crossings``
     - an abort 1 to 6 cycles before a core reset, a sounding with no active pair 8 to 22 cycles before one, and two aborts a few cycles apart at 20 offsets against ``pclk``: ERROR, ERROR_CODE and DONE still arrive

Every input changes on the falling clock edge, because inputs that change on the rising edge race the flops behind clock gates in Verilator. Each run has a watchdog and ends with ``BENCH PASS`` only when every check passed.

The reset and crossing checks have known limits. The clk period is exactly a tenth of the ``pclk`` period, so the 20 offsets of the ``crossings`` run meet only ten phases. The CORE_RESET checks of the ``resets`` run read the flag inside resets of 45 cycles or more, which relies on the flag's round trip of three to four ``pclk`` cycles rather than the ten that the interface allows. A core reset shorter than the DROPPED mailbox's round trip, an APB reset during a core reset, and an event in the first cycles after an APB reset are not tested at the top (the last is tested in the unit bench ``apb``).

Mutant survivors
----------------

The sign-off draw of 30 mutants over all modules and 20 in control logic leaves three survivors (commit 53d66e2, 28 of 30 and 19 of 20 caught; the one in control logic is the ``vector_go`` mutant below). None of them changes a port or register value that the specification defines in functional mode, and ``make survivors`` (``tests/formal/run.sh``) proves each equivalent to the original RTL in that mode.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - proof
   * - clock of register-file entry 42's clock gate inverted
     - The entry stores on the falling edge the value it would store on the next rising edge. Every input of the entry comes from rising-edge registers, and a read of the entry in the half cycle between goes through the same-cycle bypass, which returns the same word.
     - ``regfile_clock``: ``givens_regfile`` against its mutant, the four read ports compared while clk is low (as the next rising edge samples them)
   * - ``vector_go`` stuck at 1 on read ports 0 and 1 of the sequencer
     - The two ports change address in idle cycles instead of holding it. They feed only the vectoring CORDIC, whose input register loads only when ``vector_go`` was set, so it loads the same words.
     - ``sequencer_hold``: the sequencer, the register file and the vectoring CORDIC, wired as in ``givens_engine``, every output compared in every cycle
   * - ``~reset_flag`` stuck at 1 in the logic of ``start_grant`` in the APB registers (sign-off mutant 20)
     - The term is redundant after a core reset. The reset clears ``request_low_seen``, which is then set only while ``reset_flag`` is low, and ``reset_flag`` stays low until the next core reset. So ``request_low_seen`` is never high while the flag is, and the grant, which also needs ``request_low_seen``, is low whenever the flag is high.
     - ``registers_grant``: ``apb_registers`` against its mutant, with both clocks and every input free, every output compared in every step

Each proof is a miter of the original and the mutated copy, proved by k-induction in SymbiYosys (yices) with ``multiclock on``. In the first two, one solver step is one edge of clk, so the latch of the clock-gate model and the flops behind it behave as in simulation. Those miters register their free inputs on the rising edge, because every driver of these modules in the engine is a rising-edge flop. The third leaves pclk, clk and all inputs free, so a step may move either clock, both or neither, and the proof covers every phase between the two asynchronous clocks. ``test_enable`` is tied low (functional mode). Both copies start from one arbitrary, equal state, and every flop of one copy (in the third, every clock-gate latch too) is asserted equal to its twin in every later step, which makes all three proofs inductive at depth 3. Entry 42 is compared only while clk is high, and ``read_addr[0]`` and ``read_addr[1]`` only while ``vector_valid`` is high, which is when the CORDIC's input register loads. The sequencer's schedule tables are mapped to logic (``memory_map -rom-only``), since k-induction treats a ROM's contents as free state.

The third proof's first state must also have ``reset_flag`` low wherever ``request_low_seen`` is high, as every state after a core reset has. The miter assumes this of the first state and asserts it of every later one, so k-induction proves it along with the equivalence. Without the assumption the proof fails in its first step, from a state with both bits high that no reset leads to, and without the assertion the induction does not close.

The second proof's cut is sound because the rest of the engine drives it only through ``write_data``, a free input of the miter, and reads it only through the compared outputs. ``read_data[0]``, ``read_data[1]`` and ``vector_magnitudes`` reach only the vectoring CORDIC, which lies inside the cut.

The mutated copies are made by the script from the RTL. The script fails unless each survivor is proved by induction and each proof, run on a mutant that the bench catches, ends with a counterexample:

.. list-table::
   :header-rows: 1

   * - proof
     - survivor
     - caught mutant
     - its result
   * - ``regfile_clock``
     - proved by k-induction, 101 s
     - bit 18 of read port 0 inverted
     - counterexample in step 1, read data differs
   * - ``sequencer_hold``
     - proved by k-induction, 467 s
     - ``vector_next[6]`` stuck at 0 in the logic of ``vector_magnitudes`` (sign-off mutant 0)
     - counterexample in step 2, ``vector_magnitudes`` differs after a magnitude step
   * - ``registers_grant``
     - proved by k-induction, 3 s
     - ``start_request_sync`` stuck at 1 in the logic of ``start_grant``
     - counterexample in step 1, the mutant's map-capture clock gate opens with no start request

The caught mutant of ``sequencer_hold`` fails at the state comparison, a cycle before the CORDIC's input register would differ, so that miter's output comparison has not been seen to fail on its own. The nearer choice for ``registers_grant``, ``request_low_seen`` stuck at 1 in the same term, passes all eleven tests of the bench, so ``start_request_sync`` stuck at 1 is used instead. In shift mode (``test_enable`` high) the first survivor is not equivalent: every entry then loads in every cycle, and entry 42 of the mutant shows write port 0's word at the next rising edge. The specification defines no register value in shift mode.

Unit benches
------------

``make unit`` runs the benches of the register file and both CORDIC pipelines (bit-exact against ``model/cordic.py`` on about 310,000 vectors), the engine (2,500 words against the model at every ``USER_TONES``), the ingest and channel store, the feedthrough, the feedback FIFO and the APB registers, in Verilator and, where the code allows, four-state Icarus.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - checks
   * - ``scripts/xreset.sh``
     - four-state Icarus simulation of the whole block: no control output unknown during or after reset
   * - ``scripts/scan_shift.sh``
     - a pattern shifted through all 16 chains of a netlist, each with its length and polarity
   * - ``scripts/check_feedthrough.py``
     - every feedthrough bit passes exactly two registers in the netlist, and nothing else drives ``ft_out_*``
   * - ``scripts/check_vt.py``
     - SLVT at most 32% of the cells
   * - ``scripts/timing_report.tcl``
     - the register-file groups and every other group at SS and FF, port-register skew, Vt mix and utilization
   * - ``scripts/check_floorplan.tcl``, ``flow/checks.tcl``
     - utilization, keep-outs, pin sides, macro orientation and routing layers; constraints that match nothing, unconstrained endpoints and illegal macros

``scripts/checks_fail.sh`` runs each script but ``flow/checks.tcl`` on an input that must fail it, and fails if one passes or fails for another reason. ``flow/checks.tcl`` was seen to fail once on a copy of the constraints with a name that matches nothing, and that run is not repeated in CI. The sign-off configuration plants one more fault for the reset simulation.
