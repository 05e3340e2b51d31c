# Tomball-SND

Tomball-SND is the uplink sounding separator and steering-angle compressor of a Wi-Fi 7 access point, built as one ASAP7 hard macro at 1.0 GHz. It takes the FFT's stream of one 80 MHz segment, separates eight spatial streams by accumulating the P-matrix inversion for every fourth tone in four 256x256 SRAMs, runs a Givens engine of one vectoring and two rotation CORDIC pipelines over each user's 4x2 channel block, and streams one 64-bit word of 802.11be MU codebook angles per user-tone to the MAC through a 1024-word FIFO of four 256x64 SRAMs. A 512-bit receive sample bus passes through with exactly two register stages. Software sets the stream-to-user map and starts a sounding over APB at 100 MHz.

The design is signed off at run r42, `make signoff` at commit 74acd73 in a fresh clone with an empty build folder (8 threads, 12 for the detailed route), which ends SIGNOFF PASS and repeats every figure of run r41 (`runs/r42_repeat.rst`). The RTL changed after run r32: since commits b4c2632 and 4f99bc5, no port takes a beat in the first cycle of a core reset, CORE_RESET is set once for each core reset, DONE, ERROR and DROPPED updates survive a core reset and closely spaced events, and an APB transfer that waits out an APB reset gets its response. Run r41, `make signoff` at commit e961575, was the first routed layout of that RTL to meet every target. Its sign-off failed only on the three rows of `signoff/pending` (hold at the scan inputs, port buffers, clock-pin slew), under which nothing failed any more, and the rows were removed at b5a5fdf. Run r39, the layout before it, had missed hold at two scan inputs, a buffer at four scan inputs and the clock-pin slew of 10 FIFO registers. The chains are now restitched behind the scan ports' input buffers (43fb922), the scan inputs get more hold margin on the final global route (c9ee865), and a late port register is moved up the tree only to a driver within 30 um (082b475) (`runs/r41_clean_run.rst`). Between e961575 and 74acd73 only documents, run records and `signoff/pending` changed.

![Routed layout of runs r41 and r42, which draw the same picture, cells coloured by unit](runs/r41_final.png)

RTL freeze: commit 8ce0e8e. Two changes followed it, with their reasons in the commits: the channel store registers its sums ahead of the SRAM write (7094277), because the write data missed setup by 48 ps at global route (run r06), and reset entry and the clock crossings were mended (b4c2632, 4f99bc5), because five cases at the ports broke the interface document (bench runs `feedthrough`, `resets`, `crossings`, `dropped` and `apb`, which fail on the RTL before the change). The outline that 52% utilization of the synthesized scan netlist gives at 1.3 to 1 is a core of 252.720 x 194.400 um and a die of 257.040 x 198.720 um (51,079 um2), which the limits hold as a goal. The flow holds that outline fixed. Later RTL changes need a reason from a report, a review or a failing test, written in the commit.

## Targets and measured results

Figures come from run r42, `make signoff` at commit 74acd73 from an empty build folder, unless a row names another run. Run r41 (e961575) gave the same figures.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, setup WNS >= 0 | +13.4 ps at SS, +171.7 ps at TT, +230.3 ps at FF (sign-off, extracted, functional mode), after 12 swaps on the routed database (9 for setup); shift mode +470.0 ps at SS | r42, 74acd73 |
| hold at SS and FF | >= 0 | +18.1 ps at SS, +10.0 ps at TT, +3.3 ps at FF, in both modes (sign-off, extracted) | r42, 74acd73 |
| register-file read with bypass, SS | one cycle | setup: read +65.4 ps, bypass +13.4 ps, write +350.9 ps; hold +47.3, +96.6, +85.1 ps (`scripts/timing_report.tcl` on sign-off's parasitics) | r42, 74acd73 |
| register-file read with bypass, FF | one cycle | setup: read +424.7 ps, bypass +394.4 ps, write +637.1 ps; hold +24.0, +35.8, +37.8 ps | r42, 74acd73 |
| port registers near the mean clock arrival | 50 ps at every corner | 41.2 ps at SS, 26.7 ps at TT, 22.1 ps at FF | r42, 74acd73 |
| clock-pin slew | 60 ps (sign-off, TT) | 36.0 ps worst (`u_ingest.kept_data[89]`), no pin over | r42, 74acd73 |
| data slew and capacitance | 320 ps, Liberty capacitance | no pin over at SS, TT or FF in either mode (worst 301.8 ps at SS); capacitance worst 16.4 fF of 23.0 | r42, 74acd73 |
| port buffers | a buffer at every port | every port meets a buffer before any logic | r42, 74acd73 |
| sounding time, four Nc = 2 users back to back | at most 42,000 cycles | 40,157 cycles | bench run `workload`, r42, 74acd73 |
| feedthrough latency | exactly two cycles | two cycles in every cycle of bench run `feedthrough`; 513 bits, two registers each, in the routed netlist (`scripts/check_feedthrough.py`) | bench and netlist, r42, 74acd73 |
| utilization at floorplan | 52% | 52.2% with the synthesis that keeps every register (r20), 55.8% routed (sign-off) | r20, r42 |
| outline | about 1.3 to 1, at most 51,080 um2 | die 257.040 x 198.720 um, 51,079 um2 | r42, 74acd73 |
| cells | about 90,000 planned (`doc/specification.rst`, Size) | 89,761 after synthesis, 102,500 placed after the swaps (fillers aside) | r42, 74acd73 |
| SLVT share | at most 32% of cells | 0.1% of cells, 82 of 102,500 (`scripts/check_vt.py`) | r42, 74acd73 |
| static IR drop | at most 3% per rail | 1.74% (12.1 mV) on VDD, 1.61% on VSS, fed over the M9 pin shapes; an estimate, since the macros' 5 and 2 mW are assumed | r42, 74acd73 |
| power | | 64.6 mW on the workload, 50.6 mW of it the assumed macro power; an estimate | r42, 74acd73 |
| DRC, LVS, routing | clean | DRC 0 (stock-block rules aside), LVS pass, 0 router violations | r42, 74acd73 |
| scan | 16 chains, full scan | 16 chains of 10,719 flops shift in the final netlist (`scripts/scan_shift.sh`) | r42, 74acd73 |
| coverage | 90% of lines and branches | 100% of lines and branches | r42, 74acd73 |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20; the three survivors proved equivalent (`make survivors`) | r42, 74acd73 |
| equivalence, structure, crossings, gate simulation | pass | pass on the final database (gate simulation 22 of 22 runs) | r42, 74acd73 |
| record | figures within 2% of `runs/signoff.csv` | pass, 16 of 16 figures | r42, 74acd73 |
| build time | | 3 h 3 min for `make signoff` from an empty build folder: 2 h 35 min of stage time to the hand-off views, 21 min of sign-off and 7 min of own checks; one detailed route of 1 h 33 min at a peak of 38.7 GB | r42, 74acd73 |

Timing figures rest on the abstract fakeram timing views, so paths through the macros are estimates. `runs/index.rst` lists every run, `runs/r41_clean_run.rst` records run r41, and `runs/r42_repeat.rst` records run r42. No item is pending in `signoff/pending` or `tb/pending`.

## Open

- Three mutants survive the bench on the changed RTL (sign-off draw of r41 and r42: 28 of 30 and 19 of 20 caught): an inverted clock into one register-file entry's clock gate, a read address that changes in idle cycles, and a redundant term of the start grant (`~reset_flag` stuck at 1). `make survivors` proves each equivalent to the RTL in functional mode by k-induction (`tests/formal/`, `doc/verification.rst`), so no test of the specification can catch them.
- Hold at FF is met by 3.3 ps (`u_engine.u_regfile.entry_data[549]` scan input), the smallest margin of the block; the swap stage's own target of 5 ps was not reached there.
- The power and drop figures rest on the macro power that the requirements assume, and are estimates. Timing through the macros rests on the abstract fakeram views.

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

`THREADS` (default 8) sets the thread count of every tool but the detailed router, which takes `ROUTE_THREADS` (default 12), and sign-off, which runs `SIGNOFF_JOBS` checks side by side (default `THREADS`). Stages are rebuilt when the content of their inputs changes. Results go to `build/`, with each step's wall time and peak memory in `build/tomball_snd/stage_times.tsv`. `ECO_ROUTE=1` puts a repair with buffers on the extracted wires and a second detailed route ahead of the swaps, about three hours more. Runs r41 and r42 do not use it. It stays in the tree, and `doc/floorplan.rst`, section Swaps on the routed block, says up to which run it was the flow's last step.

## Tools

The project needs the machine's `signoff` command (the sign-off tool), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, SymbiYosys with yices (for `make survivors`), KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, GNU time, and Python 3 with NumPy and pytest. `.ci/run` installs GNU time and the Python packages when they are missing.

## Documents

- `doc/specification.rst`: the design, the arithmetic, the schedule, control, resets and clocks.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/microarchitecture.rst`: the units and their ports.
- `doc/floorplan.rst`: floorplan, pins, power grid and clock tree, with the derived sizes.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
