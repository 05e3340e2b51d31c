# Tomball-SND

Tomball-SND is the uplink sounding separator and steering-angle compressor of a Wi-Fi 7 access point, built as one ASAP7 hard macro at 1.0 GHz. It takes the FFT's stream of one 80 MHz segment, separates eight spatial streams by accumulating the P-matrix inversion for every fourth tone in four 256x256 SRAMs, runs a Givens engine of one vectoring and two rotation CORDIC pipelines over each user's 4x2 channel block, and streams one 64-bit word of 802.11be MU codebook angles per user-tone to the MAC through a 1024-word FIFO of four 256x64 SRAMs. A 512-bit receive sample bus passes through with exactly two register stages. Software sets the stream-to-user map and starts a sounding over APB at 100 MHz.

The design is not signed off. Run r24 is `make signoff` in a clone whose build folder started empty in run r21: synthesis, floorplan, scan, power grid and placement of r21, the clock tree with gates sized for their load and everything after it of r23, and the eco swap stage, finish, GDS, hand-off, the whole sign-off run and the project's own checks of r24. Sign-off ends SIGNOFF OPEN with 28 checks passed. Setup and hold pass in both modes at SS, TT and FF (+10.2 ps setup at SS, +7.3 ps hold at FF), and so do the RTL-to-netlist register check, the port registers' skew, DRC, LVS and IR drop. The one open item is a pin at SS 0.7 ps over the 320 ps slew limit, at the far end of a 110 um wire, which only a buffer on that wire can mend. The project's own checks all pass. `signoff/pending` lists the miss with its figure.

The eco swap stage, added in r24, swaps cells on the last setup misses and the drivers of slow pins to the SLVT cell of the same name, which has the same pins and blockages, so no wire changes. On r23's layout it took setup at SS from -5.3 to +10.2 ps with 15 swaps and the pins over the slew limit from four to one with 11 more.

![Routed layout, cells coloured by unit](runs/r24_final.png)

RTL freeze: commit 8ce0e8e. One change followed it, with its reason in the commit: the channel store registers its sums ahead of the SRAM write (7094277), because the write data missed setup by 48 ps at global route (run r06). The outline that 52% utilization of the synthesized scan netlist gives at 1.3 to 1 is now a core of 252.720 x 194.400 um and a die of 257.040 x 198.720 um (250.992 x 192.240 um and 255.312 x 196.560 um before that change). The flow holds that outline fixed. A synthesis change that keeps every RTL register for the register check (run r20) gives 52.2% utilization in it. Later RTL changes need a reason from a report, a review or a failing test, written in the commit.

## Targets and measured results

Figures of run r24 come from `make signoff` at commit 33209a0 in the clone of run r21. Its build folder started empty in r21, and make rebuilt each stage whose inputs' content had changed since: the clock tree and everything after it in run r23 (commit d0aa2ca), and the eco swap stage and everything after it in r24.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, setup WNS >= 0 | +10.2 ps at SS, +149.7 ps at TT, +196.4 ps at FF (sign-off, extracted, both modes) | r24, 33209a0 |
| hold at SS and FF | >= 0 | +13.8 ps at SS, +15.3 ps at TT, +7.3 ps at FF | r24, 33209a0 |
| register-file read with bypass, SS | one cycle | setup: read +81.6 ps, bypass +88.9 ps, write +203.5 ps; hold +53.1, +121.4, +85.8 ps (`scripts/timing_report.tcl`) | r24, 33209a0 |
| register-file read with bypass, FF | one cycle | setup: read +460.9 ps, bypass +450.2 ps, write +551.8 ps; hold +22.2, +42.9, +39.1 ps | r24, 33209a0 |
| port registers near the mean clock arrival | 5% of the period (50 ps) | 35.0 ps at SS, 45.7 ps at FF (own report); sign-off's port skew passes | r24, 33209a0 |
| clock-pin slew | 60 ps (sign-off, TT) | 59.2 ps, no pin over | r24, 33209a0 |
| data slew | 320 ps | 1 pin over at SS (place8138/A, 320.7 ps), none at TT or FF | r24, 33209a0 |
| sounding time, four Nc = 2 users back to back | at most 42,000 cycles | 40,156 cycles | bench run `workload`, r24, 33209a0 |
| feedthrough latency | exactly two cycles | two cycles in every cycle of bench run `feedthrough`; 513 bits, two registers each, in the routed netlist (`scripts/check_feedthrough.py`) | bench and netlist, r24, 33209a0 |
| utilization at floorplan | 52% | 52.2% with the synthesis that keeps every register (r20), 55.6% routed (sign-off) | r20, r24, 33209a0 |
| outline | about 1.3 to 1 | core 252.720 x 194.400 um, die 257.040 x 198.720 um | r24, 33209a0 |
| cells | about 50,000 (estimate) | 89,757 after synthesis, 103,543 placed after the eco stage (fillers aside) | r24, 33209a0 |
| SLVT share | at most 32% of cells | 51 of 103,543 cells (0.0%, `scripts/check_vt.py`) | r24, 33209a0 |
| static IR drop | at most 3% per rail | 1.78% (12.5 mV), fed over the M9 pin shapes; an estimate, since the macros' 5 and 2 mW are assumed | r24, 33209a0 |
| power | | 63.8 mW on the workload, 50.6 mW of it the assumed macro power; an estimate | r24, 33209a0 |
| DRC, LVS, routing | clean | DRC 0 (on 104 of 520 windows, stock-block rules aside), LVS pass (metal traced to pins), 0 router violations | r24, 33209a0 |
| scan | 16 chains, full scan | 16 chains of 10,694 flops shift in the final netlist (`scripts/scan_shift.sh`) | r24, 33209a0 |
| coverage | 90% of lines and branches | 100% of lines and branches | r24, 33209a0 |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20; both survivors proved equivalent (`make survivors`) | r24, 33209a0 |
| equivalence, structure, crossings, gate simulation | pass | pass on the final database (gate simulation 20 of 20 runs) | r24, 33209a0 |
| RTL-to-netlist registers | pass | pass | r23, r24, 33209a0 |

Timing figures rest on the abstract fakeram timing views, so paths through the macros are estimates. `runs/index.rst` lists every run, and `signoff/pending` lists every open item with its figure.

## Open

- One pin exceeds the slew limit at SS by 0.7 ps (place8138/A, 320.7 ps, run r24). It is the far end of about 110 um of wire (46 fF) from a BUFx5 that the swap stage already took to SLVT, so only a buffer on the wire can mend it. A trial of that buffer with an incremental detailed route swept the whole die, at 10% of its first pass after 12 minutes on 4 threads, and was stopped. Since commit 5b8c72d the eco stage repairs slew with a 10% margin ahead of the eco route, whose wires left four such pins in r23. That change has not run yet.
- Since commit 5b8c72d the eco stage also reads the constraints after the route's SPEF. Read before it, they put the mean clock arrival, from which the port budgets count, 14 ps early at SS on r23's layout, so the repair of the feedthrough inputs was that much too lenient and the swap stage made up for it. The swap and finish stages read the SPEF again after the constraints, for the ports' loads. None of this has run yet. A whole `make signoff` takes about 7.5 h here, most of it in two detailed routes of about 2 h 45 min each.
- Synthesis gives 89,757 cells (sign-off's count, runs r23 and r24) against the requirements' estimate of about 50,000 (runs r01, r07).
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
