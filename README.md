# Tomball-SND

Tomball-SND is the uplink sounding separator and steering-angle compressor of a Wi-Fi 7 access point, built as one ASAP7 hard macro at 1.0 GHz. It takes the FFT's stream of one 80 MHz segment, separates eight spatial streams by accumulating the P-matrix inversion for every fourth tone in four 256x256 SRAMs, runs a Givens engine of one vectoring and two rotation CORDIC pipelines over each user's 4x2 channel block, and streams one 64-bit word of 802.11be MU codebook angles per user-tone to the MAC through a 1024-word FIFO of four 256x64 SRAMs. A 512-bit receive sample bus passes through with exactly two register stages. Software sets the stream-to-user map and starts a sounding over APB at 100 MHz.

The design is not signed off. The RTL changed after run r32: since commits b4c2632 and 4f99bc5, no port takes a beat in the first cycle of a core reset, CORE_RESET is set once for each core reset, DONE, ERROR and DROPPED updates survive a core reset and closely spaced events, and an APB transfer that waits out an APB reset gets its response. Run r39 is the first routed layout of that RTL: `make signoff` in a fresh clone with an empty build folder, whose global-route stage ran at commit 36a32e3 and every stage before it at 4a56878, with the same content (`runs/r38_sram_clock_branches.rst`). Its first attempt, run r35, did not finish global routing, because five SRAMs had been clocked from one upper-level tree net and the FIFO macros' inputs took about 1,100 hold cells in the channel between two of them. Since 4a56878 each SRAM has a clock branch of its own. Sign-off of r39 ends SIGNOFF FAIL with 26 checks passed. Hold at SS misses at two scan inputs in both modes, by 6.1 ps (`scan_in[7]`) and 2.9 ps (`scan_in[6]`), and four scan inputs reach their chain's first flop with no buffer, because the restitch of the chains after the clock tree started each chain on the port net, not behind the port's input buffer. Commit 43fb922 mends the restitch and c9ee865 gives these paths more hold margin on the final global route; neither has been routed. The clock-pin slew at TT reaches 93.7 ps, against 60, on 10 pins of the FIFO (`u_feedback.write_index[8]`). The record check fails on the excepted endpoints, 204 where 192 were recorded before the change added crossings. `signoff/pending` lists every miss with its figure.

![Routed layout of run r39, cells coloured by unit](runs/r39_final.png)

RTL freeze: commit 8ce0e8e. Two changes followed it, with their reasons in the commits: the channel store registers its sums ahead of the SRAM write (7094277), because the write data missed setup by 48 ps at global route (run r06), and reset entry and the clock crossings were mended (b4c2632, 4f99bc5), because five cases at the ports broke the interface document (bench runs `feedthrough`, `resets`, `crossings`, `dropped` and `apb`, which fail on the RTL before the change). The outline that 52% utilization of the synthesized scan netlist gives at 1.3 to 1 is a core of 252.720 x 194.400 um and a die of 257.040 x 198.720 um (51,079 um2), which the limits hold as a goal. The flow holds that outline fixed. Later RTL changes need a reason from a report, a review or a failing test, written in the commit.

## Targets and measured results

Figures come from run r32, `make signoff` at commit a590f33, of the RTL before the reset and crossing change (see above), unless a row names another run.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, setup WNS >= 0 | +10.0 ps at SS, +142.6 ps at TT, +212.1 ps at FF (sign-off, extracted, functional mode), after 17 SLVT swaps; shift mode +447.4 ps at SS | r32, a590f33 |
| hold at SS and FF | >= 0 | -4.8 ps at SS, -4.9 ps at TT, -7.8 ps at FF on one scan input, in both modes: **fails**; a second scan input misses by 0.07 ps at FF, and every other endpoint meets hold, after 10 RVT swaps | r32, a590f33 |
| register-file read with bypass, SS | one cycle | setup: read +18.1 ps, bypass +73.7 ps, write +258.7 ps; hold +40.5, +132.3, +56.8 ps (`scripts/timing_report.tcl` on sign-off's parasitics) | r32, a590f33 |
| register-file read with bypass, FF | one cycle | setup: read +426.5 ps, bypass +451.1 ps, write +591.7 ps; hold +13.6, +51.9, +22.2 ps | r32, a590f33 |
| port registers near the mean clock arrival | 50 ps at every corner | 40.3 ps at SS, 29.8 ps at TT, 23.8 ps at FF | r32, a590f33 |
| clock-pin slew | 60 ps (sign-off, TT) | 53.7 ps | r32, a590f33 |
| data slew and capacitance | 320 ps, Liberty capacitance | no pin over at SS, TT or FF in either mode (worst 286.4 ps at SS); capacitance worst 16.4 fF of 23.0 | r32, a590f33 |
| sounding time, four Nc = 2 users back to back | at most 42,000 cycles | 40,156 cycles | bench run `workload`, r32, a590f33 |
| feedthrough latency | exactly two cycles | two cycles in every cycle of bench run `feedthrough`; 513 bits, two registers each, in the routed netlist (`scripts/check_feedthrough.py`) | bench and netlist, r32, a590f33 |
| utilization at floorplan | 52% | 52.2% with the synthesis that keeps every register, 56.3% routed (sign-off) | r20, r32 |
| outline | about 1.3 to 1, at most 51,080 um2 | die 257.040 x 198.720 um, 51,079 um2 | r32, a590f33 |
| cells | about 90,000 planned (`doc/specification.rst`, Size) | 89,757 after synthesis, 105,564 placed after the swaps (fillers aside) | r32, a590f33 |
| SLVT share | at most 32% of cells | 0.0% of cells, 51 of 105,564 (`scripts/check_vt.py`) | r32, a590f33 |
| static IR drop | at most 3% per rail | 1.77% (12.4 mV) on VDD, 1.72% on VSS, fed over the M9 pin shapes; an estimate, since the macros' 5 and 2 mW are assumed | r32, a590f33 |
| power | | 64.2 mW on the workload, 50.6 mW of it the assumed macro power; an estimate | r32, a590f33 |
| DRC, LVS, routing | clean | DRC 0 (stock-block rules aside), LVS pass, 0 router violations | r32, a590f33 |
| scan | 16 chains, full scan | 16 chains of 10,694 flops shift in the final netlist (`scripts/scan_shift.sh`) | r32, a590f33 |
| coverage | 90% of lines and branches | 100% of lines and branches | r32, a590f33 |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20; both survivors proved equivalent (`make survivors`) | r32, a590f33 |
| equivalence, structure, crossings, gate simulation | pass | pass on the final database (gate simulation 20 of 20 runs) | r32, a590f33 |
| build time | | 4 h 47 min from an empty build folder to the end of sign-off, with one detailed route of 2 h 33 min at a peak of 39.8 GB | r32, a590f33 |

Timing figures rest on the abstract fakeram timing views, so paths through the macros are estimates. `runs/index.rst` lists every run, `runs/r32_clean_run.rst` gives each stage's wall time and memory, and `signoff/pending` lists every open item with its figure.

## Open

- Layout of the changed RTL: run r35 at commit 53d66e2 stopped in global route, where the route after the last repairs did not converge in the crowded channel between two FIFO macros. Trial r38 at 4a56878, with a clock branch for each SRAM, routed globally with no overflow and no hold cell on a macro input, but missed setup by 71.2 ps on the register-file bypass after the hold cells were legalized, which 36a32e3 repairs on the final route. The table holds no figure of the changed RTL.
- Hold (run r32): one scan input misses, 4.8 ps at SS, 4.9 ps at TT and 7.8 ps at FF in both modes, and a second one by 0.07 ps at FF. The path is a bare wire from `u_store.write_word[3][18]` to the scan input of the output register `u_feedthrough.out_data[201]`, which is clocked 50 ps later at FF. It met the scan pass's 15 ps at the first global route and missed by 5.4 ps on the final one, and the hold swaps on the routed block find no cell on it to slow. Commit a0c65e3 repairs hold once more on the final global route, which took 6 cells and left worst hold at +10.1 ps there (run r33, `runs/r32_clean_run.rst`). Not yet routed.
- Setup at global route: one endpoint, `u_store.write_word[2][46]`, reads -56.9 ps at global route, because its launch register sits 161 ps later in the gated tree than its capture register and the path carries four delay cells for the hold of other start points. The swaps take it to +10.0 ps on the routed block (runs r28 and r32).
- Three mutants survive the bench on the changed RTL (sign-off draw at 53d66e2 under `.ci/run`: 28 of 30 and 19 of 20 caught): an inverted clock into one register-file entry's clock gate, a read address that changes in idle cycles, and a redundant term of the start grant (`~reset_flag` stuck at 1). `make survivors` proves each equivalent to the RTL in functional mode by k-induction (`tests/formal/`, `doc/verification.rst`), so no test of the specification can catch them.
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
