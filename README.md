# Tomball-SND

Tomball-SND is the uplink sounding separator and steering-angle compressor of a Wi-Fi 7 access point, built as one ASAP7 hard macro at 1.0 GHz. It takes the FFT's stream of one 80 MHz segment, separates eight spatial streams by accumulating the P-matrix inversion for every fourth tone in four 256x256 SRAMs, runs a Givens engine of one vectoring and two rotation CORDIC pipelines over each user's 4x2 channel block, and streams one 64-bit word of 802.11be MU codebook angles per user-tone to the MAC through a 1024-word FIFO of four 256x64 SRAMs. A 512-bit receive sample bus passes through with exactly two register stages. Software sets the stream-to-user map and starts a sounding over APB at 100 MHz.

The design is not signed off. The RTL changed after run r32: since commits b4c2632 and 4f99bc5, no port takes a beat in the first cycle of a core reset, CORE_RESET is set once for each core reset, DONE, ERROR and DROPPED updates survive a core reset and closely spaced events, and an APB transfer that waits out an APB reset gets its response. Run r39 is the first routed layout of that RTL: `make signoff` in a fresh clone with an empty build folder, whose global-route stage ran at commit 36a32e3 and every stage before it at 4a56878, with the same content (`runs/r38_sram_clock_branches.rst`). Its first attempt, run r35, did not finish global routing, because five SRAMs had been clocked from one upper-level tree net and the FIFO macros' inputs took about 1,100 hold cells in the channel between two of them. Since 4a56878 each SRAM has a clock branch of its own. Sign-off of r39 ends SIGNOFF FAIL with 26 checks passed. Hold at SS misses at two scan inputs in both modes, by 6.1 ps (`scan_in[7]`) and 2.9 ps (`scan_in[6]`), and four scan inputs reach their chain's first flop with no buffer, because the restitch of the chains after the clock tree started each chain on the port net, not behind the port's input buffer. Commit 43fb922 mends the restitch and c9ee865 gives these paths more hold margin on the final global route; neither has been routed. The clock-pin slew at TT reaches 93.7 ps, against 60, on 10 pins of the FIFO (`u_feedback.write_index[8]`). The record check fails on the excepted endpoints, 204 where 192 were recorded before the change added crossings. `signoff/pending` lists every miss with its figure.

![Routed layout of run r39, cells coloured by unit](runs/r39_final.png)

RTL freeze: commit 8ce0e8e. Two changes followed it, with their reasons in the commits: the channel store registers its sums ahead of the SRAM write (7094277), because the write data missed setup by 48 ps at global route (run r06), and reset entry and the clock crossings were mended (b4c2632, 4f99bc5), because five cases at the ports broke the interface document (bench runs `feedthrough`, `resets`, `crossings`, `dropped` and `apb`, which fail on the RTL before the change). The outline that 52% utilization of the synthesized scan netlist gives at 1.3 to 1 is a core of 252.720 x 194.400 um and a die of 257.040 x 198.720 um (51,079 um2), which the limits hold as a goal. The flow holds that outline fixed. Later RTL changes need a reason from a report, a review or a failing test, written in the commit.

## Targets and measured results

Figures come from run r39, `make signoff` from an empty build folder of the changed RTL, whose stages up to the clock tree ran at commit 4a56878 and the rest at 36a32e3 (see above), unless a row names another run.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, setup WNS >= 0 | +10.1 ps at SS, +197.4 ps at TT, +255.9 ps at FF (sign-off, extracted, functional mode), after 9 SLVT swaps; shift mode +468.6 ps at SS | r39, 36a32e3 |
| hold at SS and FF | >= 0 | -6.1 ps at SS on `scan_in[7]` and -2.9 ps on `scan_in[6]`, in both modes: **fails**; +2.5 ps at TT and +5.1 ps at FF, and every other endpoint meets hold | r39, 36a32e3 |
| register-file read with bypass, SS | one cycle | setup: read +73.2 ps, bypass +10.1 ps, write +345.4 ps; hold +46.0, +85.2, +88.5 ps (`scripts/timing_report.tcl` on sign-off's parasitics) | r39, 36a32e3 |
| register-file read with bypass, FF | one cycle | setup: read +433.5 ps, bypass +334.5 ps, write +628.7 ps; hold +22.2, +28.7, +40.9 ps | r39, 36a32e3 |
| port registers near the mean clock arrival | 50 ps at every corner | 45.5 ps at SS, 29.4 ps at TT, 23.4 ps at FF | r39, 36a32e3 |
| clock-pin slew | 60 ps (sign-off, TT) | 93.7 ps on 10 pins of the FIFO (`u_feedback.write_index[8]`): **fails** | r39, 36a32e3 |
| data slew and capacitance | 320 ps, Liberty capacitance | no pin over at SS, TT or FF in either mode (worst 287.3 ps at SS); capacitance worst 16.5 fF of 23.0 | r39, 36a32e3 |
| port buffers | a buffer at every port | `scan_in[4]` to `scan_in[7]` reach a flop with no buffer: **fails** | r39, 36a32e3 |
| sounding time, four Nc = 2 users back to back | at most 42,000 cycles | 40,157 cycles | bench run `workload`, r39, 36a32e3 |
| feedthrough latency | exactly two cycles | two cycles in every cycle of bench run `feedthrough`; 513 bits, two registers each, in the routed netlist (`scripts/check_feedthrough.py`) | bench and netlist, r39, 36a32e3 |
| utilization at floorplan | 52% | 52.2% with the synthesis that keeps every register (r20), 55.7% routed (sign-off) | r20, r39 |
| outline | about 1.3 to 1, at most 51,080 um2 | die 257.040 x 198.720 um, 51,079 um2 | r39, 36a32e3 |
| cells | about 90,000 planned (`doc/specification.rst`, Size) | 89,761 after synthesis, 101,950 placed after the swaps (fillers aside) | r39, 36a32e3 |
| SLVT share | at most 32% of cells | 0.0% of cells, 47 of 101,950 (`scripts/check_vt.py`) | r39, 36a32e3 |
| static IR drop | at most 3% per rail | 1.74% (12.2 mV) on VDD, 1.62% on VSS, fed over the M9 pin shapes; an estimate, since the macros' 5 and 2 mW are assumed | r39, 36a32e3 |
| power | | 64.5 mW on the workload, 50.6 mW of it the assumed macro power; an estimate | r39, 36a32e3 |
| DRC, LVS, routing | clean | DRC 0 (stock-block rules aside), LVS pass, 0 router violations | r39, 36a32e3 |
| scan | 16 chains, full scan | 16 chains of 10,719 flops shift in the final netlist (`scripts/scan_shift.sh`) | r39, 36a32e3 |
| coverage | 90% of lines and branches | 100% of lines and branches | r39, 36a32e3 |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20; the three survivors proved equivalent (`make survivors`) | r39, 36a32e3 |
| equivalence, structure, crossings, gate simulation | pass | pass on the final database (gate simulation 22 of 22 runs) | r39, 36a32e3 |
| record | figures within 2% of `runs/signoff.csv` | fails on the excepted endpoints, 204 against 192 recorded before the change | r39, 36a32e3 |
| build time | | about 4 h 55 min of stage time from an empty build folder to the end of sign-off, with one detailed route of 2 h 28 min at a peak of 38.5 GB | r39, 36a32e3 |

Timing figures rest on the abstract fakeram timing views, so paths through the macros are estimates. `runs/index.rst` lists every run, `runs/r38_sram_clock_branches.rst` records runs r38 and r39, and `signoff/pending` lists every open item with its figure.

## Open

- Hold and port buffers at the scan inputs (run r39): `scan_in[7]` and `scan_in[6]` miss hold at SS by 6.1 and 2.9 ps in both modes, and `scan_in[4]` to `scan_in[7]` reach their chain's first flop with no buffer. The restitch of the chains after the clock tree started each chain on the port net, so the ports' input buffers were left unloaded and the first flops hung on the port wires, which hold repair met at global route with its 10 ps margin and which came out 16 ps worse once extracted. Commit 43fb922 starts each chain behind the input buffer, and c9ee865 gives the scan inputs 20 ps more in the last hold pass. Neither has been routed.
- Clock-pin slew (run r39): 93.7 ps at TT against 60 on 10 FIFO registers. The port-register alignment had moved these late registers up to the input net of their leaf buffer, which is driven by a repair buffer 149 um away. Commit 082b475 moves a register up only where that driver is within 30 um. Not yet routed.
- Record: r39's record check failed on the excepted endpoints, 204 against 192 recorded for the RTL before the crossing change. `signoff run --only exceptions --record` on r39's database has renewed them in `runs/signoff.csv`, and no full sign-off has compared against the renewed file yet.
- Three mutants survive the bench on the changed RTL (sign-off draw of r39: 28 of 30 and 19 of 20 caught): an inverted clock into one register-file entry's clock gate, a read address that changes in idle cycles, and a redundant term of the start grant (`~reset_flag` stuck at 1). `make survivors` proves each equivalent to the RTL in functional mode by k-induction (`tests/formal/`, `doc/verification.rst`), so no test of the specification can catch them.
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
