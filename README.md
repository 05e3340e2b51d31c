# Tomball-SND

Tomball-SND is the uplink sounding separator and steering-angle compressor of a Wi-Fi 7 access point, built as one ASAP7 hard macro at 1.0 GHz. It takes the FFT's stream of one 80 MHz segment, separates eight spatial streams by accumulating the P-matrix inversion for every fourth tone in four 256x256 SRAMs, runs a Givens engine of one vectoring and two rotation CORDIC pipelines over each user's 4x2 channel block, and streams one 64-bit word of 802.11be MU codebook angles per user-tone to the MAC through a 1024-word FIFO of four 256x64 SRAMs. A 512-bit receive sample bus passes through with exactly two register stages. Software sets the stream-to-user map and starts a sounding over APB at 100 MHz.

The design is not signed off. Run r19 took a clean clone through the eco stage, whose repair and route of the whole block ran on the routed layout of r15, and then through finish, GDS, hand-off, the whole sign-off run and the project's own checks, which all passed. Sign-off passes 24 checks, hold and the port registers' skew among them. Setup misses by 112.3 ps at SS on the channel store's fetch-select paths, where the eco stage's hold cells drive their routed wires slowly, and 13 pins exceed the slew limit at SS. The eco stage now estimates the wires of the nets that it creates, which it did not before, and that change has not been routed yet. The RTL-to-netlist register check fails through registers that synthesis removed or left unnamed. The synthesis now in the flow keeps every register and passes that check on its floorplan database (run r20), and no layout of it is routed yet. `signoff/pending` lists each miss with its figure.

Run r21 repeated `make signoff` on a new machine from an empty build folder. Its detailed route converged, and the fill that follows it then stopped on a flavour without fillers, which is now fixed. Run r23 repeats that run from the clock tree, with the clock gates sized for their load (run r22). Its route stage converged to 0 violations and was filled. On the extracted wires the eco stage found no setup miss at a 10 ps margin and repaired hold at 554 endpoints (worst -22.7 ps) with 110 cells, against 852 cells on r13's layout. Its eco route, GDS and sign-off have not run to the end yet.

![Routed layout, cells coloured by unit](runs/r19_final.png)

RTL freeze: commit 8ce0e8e. One change followed it, with its reason in the commit: the channel store registers its sums ahead of the SRAM write (7094277), because the write data missed setup by 48 ps at global route (run r06). The outline that 52% utilization of the synthesized scan netlist gives at 1.3 to 1 is now a core of 252.720 x 194.400 um and a die of 257.040 x 198.720 um (250.992 x 192.240 um and 255.312 x 196.560 um before that change). The flow holds that outline fixed. A synthesis change that keeps every RTL register for the register check (run r20) gives 52.2% utilization in it. Later RTL changes need a reason from a report, a review or a failing test, written in the commit.

## Targets and measured results

Figures of run r19 come from `make signoff` in a clean clone of commit 3f1fea3: the eco stage's repair and its route of the whole block on the routed layout of r15, then finish, GDS, hand-off, the whole sign-off run and the project's own checks. Its build folder held the earlier stages of runs r13, r15 and r16, which make rebuilds only when their inputs' content changes.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, setup WNS >= 0 | -112.3 ps at SS (90 endpoints, on the eco stage's hold cells), +130.6 ps at TT, +193.4 ps at FF (sign-off, extracted) | r19, 3f1fea3 |
| hold at SS and FF | >= 0 | +8.9 ps at SS, +17.7 ps at TT, +7.0 ps at FF | r19, 3f1fea3 |
| register-file read with bypass, SS | one cycle | setup: read +74.9 ps, bypass +60.9 ps, write +203.6 ps; hold +58.6, +116.3, +24.3 ps (`scripts/timing_report.tcl`) | r19, 3f1fea3 |
| register-file read with bypass, FF | one cycle | setup: read +471.7 ps, bypass +455.8 ps, write +549.4 ps; hold +18.3, +43.7, +14.1 ps | r19, 3f1fea3 |
| port registers near the mean clock arrival | 5% of the period (50 ps) | 39.1 ps at SS, 33.9 ps at FF (own report); sign-off's port skew passes | r19, 3f1fea3 |
| clock-pin slew | 60 ps (sign-off, TT) | 59.99 ps, no pin over | r19, 3f1fea3 |
| data slew | 320 ps | 13 pins over at SS (worst 388 ps, behind a hold cell), 2 at TT, 1 at FF | r19, 3f1fea3 |
| sounding time, four Nc = 2 users back to back | at most 42,000 cycles | 40,156 cycles | bench run `workload`, r19, 3f1fea3 |
| feedthrough latency | exactly two cycles | two cycles in every cycle of bench run `feedthrough`; 513 bits, two registers each, in the routed netlist (`scripts/check_feedthrough.py`) | bench and netlist, r19, 3f1fea3 |
| utilization at floorplan | 52% | 52.7% after placement, 55.6% routed (sign-off) | r07, r19, 3f1fea3 |
| outline | about 1.3 to 1 | core 252.720 x 194.400 um, die 257.040 x 198.720 um | r19, 3f1fea3 |
| cells | about 50,000 (estimate) | 88,809 after synthesis, 104,485 placed after the eco stage (fillers aside) | r19, 3f1fea3 |
| SLVT share | at most 32% of cells | 12 of 104,485 cells (0.0%, `scripts/check_vt.py`) | r19, 3f1fea3 |
| static IR drop | at most 3% per rail | 1.95% (13.7 mV), fed over the M9 pin shapes; an estimate, since the macros' 5 and 2 mW are assumed | r19, 3f1fea3 |
| power | | 63.7 mW on the workload, 50.6 mW of it the assumed macro power; an estimate | r19, 3f1fea3 |
| DRC, LVS, routing | clean | DRC 0 (on 104 of 520 windows, stock-block rules aside), LVS pass (metal traced to pins), 0 router violations | r19, 3f1fea3 |
| scan | 16 chains, full scan | 16 chains of 10,629 flops shift in the final netlist (`scripts/scan_shift.sh`) | r19, 3f1fea3 |
| coverage | 90% of lines and branches | 100% of lines and branches | r19, 3f1fea3 |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20; both survivors proved equivalent (`make survivors`) | r19, 3f1fea3 |
| equivalence, structure, crossings, gate simulation | pass | pass on the final database (gate simulation 20 of 20 runs) | r19, 3f1fea3 |
| RTL-to-netlist registers | pass | 2,327 of 10,656 registers differ, through 49 removed or merged registers and 36 unnamed ones; the synthesis now in the flow passes on its floorplan database (r20) | r19, 3f1fea3; r20 |

Timing figures rest on the abstract fakeram timing views, so paths through the macros are estimates. `runs/index.rst` lists every run, and `signoff/pending` lists every open item with its figure.

## Open

- Setup misses by up to 112.3 ps at SS and 13 pins exceed the slew limit at SS (run r19), on cells that the eco stage's hold repair put on the channel store's fetch-select net. The repair read parasitics only from the route stage's SPEF, so the nets it created had none. It now estimates those nets from placement and keeps the SPEF for every routed net, and on r15's database its own timing then met setup (+3.8 ps) and hold (+10.1 ps) at SS. That repair has not been routed. Each eco route of the whole block takes about 2 h 35 min on 12 threads (runs r16, r19).
- The RTL check fails on the layouts of r13 and r19 through registers that synthesis removed as constant, merged into table reads or left unnamed. The synthesis in the flow since run r20 keeps them all (`-keepdc`, `memory -nomap -nordff`, module ports split ahead of flop naming) and passes the check on a floorplan database, with placement within 31 ps of the earlier netlist's. Its layout needs a whole run from synthesis.
- The clock-tree stage now sizes each clock gate for its load and balances the leaves again (run r22). At global route that took setup at SS from -30.4 to +28.4 ps and the register-file read from +31.3 to +107.1 ps, with 2,936 fewer hold buffers. Run r23 routed it, and its eco route, GDS and sign-off have not run to the end yet.
- Synthesis gives 88,809 cells (89,765 with the synthesis of run r20) against the requirements' estimate of about 50,000 (runs r01, r07).
- Two mutants survive the bench: an inverted clock into one register-file entry's clock gate, and a read address that changes in idle cycles. `make survivors` proves each equivalent to the RTL in functional mode by k-induction (`tests/formal/`, `doc/verification.rst`), so no test of the specification can catch them.
- The power and drop figures rest on the macro power that the requirements assume, and are estimates.

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's tests, the four-state reset simulation, the project's own checks on inputs that must fail them, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with its floorplan and constraint checks and `signoff run --early` on the placed database.

    make synth floorplan scan pdn place cts global_route route eco final gds   # the flow, stage by stage
    make signoff                                              # everything, then the whole sign-off run
    make unit                                                 # the unit benches of each part
    make model                                                # the reference model's tests
    make survivors                                            # equivalence proofs of the surviving mutants

`THREADS` (default 8) sets the thread count of every tool but the detailed router, which takes `ROUTE_THREADS` (default 12), and sign-off, which runs `SIGNOFF_JOBS` checks side by side (default `THREADS`). Stages are rebuilt when the content of their inputs changes. Results go to `build/`.

## Tools

The project needs the machine's `signoff` command (the sign-off tool), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, SymbiYosys with yices (for `make survivors`), KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with NumPy and pytest. `.ci/run` installs the Python packages when they are missing.

## Documents

- `doc/specification.rst`: the design, the arithmetic, the schedule, control, resets and clocks.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/microarchitecture.rst`: the units and their ports.
- `doc/floorplan.rst`: floorplan, pins, power grid and clock tree, with the derived sizes.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
