# Tomball-SND

Tomball-SND is the uplink sounding separator and steering-angle compressor of a Wi-Fi 7 access point, built as one ASAP7 hard macro at 1.0 GHz. It takes the FFT's stream of one 80 MHz segment, separates eight spatial streams by accumulating the P-matrix inversion for every fourth tone in four 256x256 SRAMs, runs a Givens engine of one vectoring and two rotation CORDIC pipelines over each user's 4x2 channel block, and streams one 64-bit word of 802.11be MU codebook angles per user-tone to the MAC through a 1024-word FIFO of four 256x64 SRAMs. A 512-bit receive sample bus passes through with exactly two register stages. Software sets the stream-to-user map and starts a sounding over APB at 100 MHz.

The design is not signed off. Run r25 is the first `make signoff` of the flow with one detailed route, in a fresh clone with an empty build folder (commit 5d0232a, resumed at 20f18fb from the global-route stage after a stop, with the earlier stages' inputs unchanged). It took 5 h 8 min to the end of sign-off, against about 7.5 h with two detailed routes. Setup and hold pass in both modes at SS, TT and FF, and so do DRC, LVS, IR drop, the RTL-to-netlist register check and the project's own checks (scan shift, four-state reset, feedthrough, Vt mix), while the own timing report flags the same port register. Sign-off ends SIGNOFF FAIL with 26 checks passed: 20 pins over the slew limit and 2 over the capacitance limit, where legalizing the global-route stage's hold cells stretched wires after its slew repair; one input register 53.5 ps from the mean clock arrival, over the 50 ps window; 57 clock pins at 60 to 62.5 ps of slew at TT; and the cell area against the recorded figure. Commits 93d9ff2, c404742 and 625d0af fix the first three and have not been routed. The best routed database so far is still that of run r24 (commit 33209a0, two detailed routes, built by three `make` runs in one clone), which ends SIGNOFF OPEN with one pin 0.7 ps over the slew limit. `signoff/pending` lists every miss with its figure.

![Routed layout of run r25, cells coloured by unit](runs/r25_final.png)

RTL freeze: commit 8ce0e8e. One change followed it, with its reason in the commit: the channel store registers its sums ahead of the SRAM write (7094277), because the write data missed setup by 48 ps at global route (run r06). The outline that 52% utilization of the synthesized scan netlist gives at 1.3 to 1 is a core of 252.720 x 194.400 um and a die of 257.040 x 198.720 um (51,079 um2), which the limits hold as a goal. The flow holds that outline fixed. Later RTL changes need a reason from a report, a review or a failing test, written in the commit.

## Targets and measured results

Figures come from run r25, `make signoff` at commit 20f18fb (see above), unless a row names another run.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, setup WNS >= 0 | +9.3 ps at SS, +134.2 ps at TT, +199.6 ps at FF (sign-off, extracted, functional mode); shift mode +439.8 ps at SS | r25, 20f18fb |
| hold at SS and FF | >= 0 | +20.1 ps at SS, +13.1 ps at TT, +0.5 ps at FF, after 57 RVT swaps | r25, 20f18fb |
| register-file read with bypass, SS | one cycle | setup: read +27.9 ps, bypass +62.4 ps, write +258.2 ps; hold +55.1, +122.6, +55.5 ps (`scripts/timing_report.tcl` on sign-off's parasitics) | r25, 20f18fb |
| register-file read with bypass, FF | one cycle | setup: read +446.6 ps, bypass +449.4 ps, write +590.7 ps; hold +21.4, +43.8, +22.1 ps | r25, 20f18fb |
| port registers near the mean clock arrival | 50 ps at every corner | 53.5 ps at SS (u_ingest.abort), 43.3 ps at TT, 36.9 ps at FF: **fails at SS** | r25, 20f18fb |
| clock-pin slew | 60 ps (sign-off, TT) | 62.5 ps, 57 pins over: **fails** | r25, 20f18fb |
| data slew and capacitance | 320 ps, Liberty capacitance | 20 pins over at SS (worst 571.8 ps), 2 over capacitance: **fails** (r24: 1 pin, 320.7 ps) | r25, 20f18fb |
| sounding time, four Nc = 2 users back to back | at most 42,000 cycles | 40,156 cycles | bench run `workload`, r25, 20f18fb |
| feedthrough latency | exactly two cycles | two cycles in every cycle of bench run `feedthrough`; 513 bits, two registers each, in the routed netlist (`scripts/check_feedthrough.py`) | bench and netlist, r25, 20f18fb |
| utilization at floorplan | 52% | 52.2% with the synthesis that keeps every register, 57.5% routed (sign-off) | r20, r25 |
| outline | about 1.3 to 1, at most 51,080 um2 | die 257.040 x 198.720 um, 51,079 um2 | r25, 20f18fb |
| cells | about 90,000 planned (`doc/specification.rst`, Size) | 89,757 after synthesis, 111,787 placed after the swaps (fillers aside) | r25, 20f18fb |
| SLVT share | at most 32% of cells | 64 of 111,787 cells (0.1%), and 57 RVT (`scripts/check_vt.py`) | r25, 20f18fb |
| static IR drop | at most 3% per rail | 1.78% (12.4 mV), fed over the M9 pin shapes; an estimate, since the macros' 5 and 2 mW are assumed | r25, 20f18fb |
| power | | 64.2 mW on the workload, 50.6 mW of it the assumed macro power; an estimate | r25, 20f18fb |
| DRC, LVS, routing | clean | DRC 0 (stock-block rules aside), LVS pass, 0 router violations | r25, 20f18fb |
| scan | 16 chains, full scan | 16 chains of 10,694 flops shift in the final netlist (`scripts/scan_shift.sh`) | r25, 20f18fb |
| coverage | 90% of lines and branches | 100% of lines and branches | r25, 20f18fb |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20; both survivors proved equivalent (`make survivors`) | r25, 20f18fb |
| equivalence, structure, crossings, gate simulation | pass | pass on the final database (gate simulation 20 of 20 runs) | r25, 20f18fb |
| build time | | 5 h 8 min from an empty build folder to the end of sign-off, with one detailed route of 2 h 29 min | r25, 20f18fb |

Timing figures rest on the abstract fakeram timing views, so paths through the macros are estimates. `runs/index.rst` lists every run, `runs/r25_one_route.rst` gives each stage's wall time and memory, and `signoff/pending` lists every open item with its figure.

## Open

- Slew and capacitance (run r25): the global-route stage repaired slew before it legalized 8,814 hold cells, and the moves left 20 routed pins over the slew limit and 2 over the capacitance limit. Commit 93d9ff2 repairs slew again on a new global route once the hold cells are legal, which took 23 pins to 0 on r25's global-route database. Not yet routed.
- Port registers (run r25): the input registers, now clocked ahead of the mean to cut the hold cells on input paths, came up to 53.5 ps ahead once routed. In run r26 the alignment oscillated and the global route still put one 53.3 ps ahead (`runs/r26_global_route.rst`). Commit 0286362 makes it converge, and on r26's placement every port register then ends within 22 ps of the mean at the clock-tree stage (run r27, `runs/r27_port_alignment.rst`). Its delay buffers add more than the 20 ps a step that it assumes, so the input registers end about the mean rather than ahead of it, and the input class of hold cells grew from 4,073 to 5,358. Not yet routed.
- Clock-pin slew (run r25): 57 registers of the west feedthrough strip reach 62.5 ps at TT, against 59.2 ps in r24. The port-register alignment had put a BUFx2 delay buffer on the clock of 20 of them at a time. Commit 625d0af makes those buffers BUFx4. Not yet run.
- Register file (run r25): the read group fell from +81.6 to +27.9 ps at SS, because a hold delay cell of 84.5 ps landed on its worst path. Commit 4ca7f5b gives the global-route stage's hold repair a 20 ps setup margin. Not yet run.
- Hold cells: 19,132 in r25, of which 10,224 on scan paths. The global-route stage's 25 ps margin adds one cell to most scan paths, which met hold with 15 to 25 ps to spare and need no such margin (`runs/r25_one_route.rst`). The margin was set from r23's layout, where a few paths outside the scan chains came out up to 20 ps worse once extracted. A probe of r25's databases found global-route and extracted hold slack within 5 ps on 95% of scan inputs, against about 30 ps on data inputs, so about 15 ps would serve the scan inputs (`runs/r27_port_alignment.rst`). Not yet in the flow.
- The hand-off views of commit 6645f8e were built on run r24's database, not yet on r25's. Their drop report uses OpenSTA's default activity and reads 8.5% on VDD, against sign-off's 1.78% on the workload (`doc/integration.rst`).
- Two mutants survive the bench: an inverted clock into one register-file entry's clock gate, and a read address that changes in idle cycles. `make survivors` proves each equivalent to the RTL in functional mode by k-induction (`tests/formal/`, `doc/verification.rst`), so no test of the specification can catch them.
- The power and drop figures rest on the macro power that the requirements assume, and are estimates.

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's tests, the four-state reset simulation, the project's own checks on inputs that must fail them, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with its floorplan and constraint checks and `signoff run --early` on the placed database.

    make synth floorplan scan pdn place cts global_route route eco final gds   # the flow, stage by stage
    make handoff                                              # the hand-off views
    make signoff                                              # everything, then the whole sign-off run
    make unit                                                 # the unit benches of each part
    make model                                                # the reference model's tests
    make survivors                                            # equivalence proofs of the surviving mutants

`THREADS` (default 8) sets the thread count of every tool but the detailed router, which takes `ROUTE_THREADS` (default 12), and sign-off, which runs `SIGNOFF_JOBS` checks side by side (default `THREADS`). Stages are rebuilt when the content of their inputs changes. Results go to `build/`, with each step's wall time and peak memory in `build/tomball_snd/stage_times.tsv`. `ECO_ROUTE=1` puts a repair with buffers on the extracted wires and a second detailed route ahead of the swaps, about three hours more.

## Tools

The project needs the machine's `signoff` command (the sign-off tool), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, SymbiYosys with yices (for `make survivors`), KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, GNU time, and Python 3 with NumPy and pytest. `.ci/run` installs GNU time and the Python packages when they are missing.

## Documents

- `doc/specification.rst`: the design, the arithmetic, the schedule, control, resets and clocks.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/microarchitecture.rst`: the units and their ports.
- `doc/floorplan.rst`: floorplan, pins, power grid and clock tree, with the derived sizes.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
