# Tomball-SND

Tomball-SND is the uplink sounding separator and steering-angle compressor of a Wi-Fi 7 access point, built as one ASAP7 hard macro at 1.0 GHz. It takes the FFT's stream of one 80 MHz segment, separates eight spatial streams by accumulating the P-matrix inversion for every fourth tone in four 256x256 SRAMs, runs a Givens engine of one vectoring and two rotation CORDIC pipelines over each user's 4x2 channel block, and streams one 64-bit word of 802.11be MU codebook angles per user-tone to the MAC through a 1024-word FIFO of four 256x64 SRAMs. A 512-bit receive sample bus passes through with exactly two register stages. Software sets the stream-to-user map and starts a sounding over APB at 100 MHz.

The design is not signed off. Run r13 took a clean checkout through synthesis, placement, the clock tree, global routing with no overflow and detailed routing with no violation, and ran the whole sign-off on that layout. Four checks fail. Hold misses by up to 66.3 ps at FF, port registers sit up to 81.1 ps from the mean clock arrival at SS, and 22 pins exceed the slew limit at SS. The eco stage repairs all three on the routed database, but its detailed route has not yet finished on this block. Run r14 found why the first attempts failed (extraction in the same session reorders the wires, and the detailed router misreads them). In run r15 a route that kept the unchanged wires stopped on a pin without an access point (DRT-1231), and in run r16 the eco stage routed the whole block again to no violation but lost the route to a filler stop (DPL-0050). Run r19 repeats that route with the fix. The RTL-to-netlist register check fails on r13's layout through registers that synthesis removed or left unnamed. The synthesis now in the flow keeps every register and passes that check on its floorplan database (run r20), and no layout of it is routed yet. `signoff/pending` lists each miss with its figure.

![Routed layout, cells coloured by unit](runs/r13_final.png)

RTL freeze: commit 8ce0e8e. One change followed it, with its reason in the commit: the channel store registers its sums ahead of the SRAM write (7094277), because the write data missed setup by 48 ps at global route (run r06). The outline that 52% utilization of the synthesized scan netlist gives at 1.3 to 1 is now a core of 252.720 x 194.400 um and a die of 257.040 x 198.720 um (250.992 x 192.240 um and 255.312 x 196.560 um before that change). The flow holds that outline fixed. A synthesis change that keeps every RTL register for the register check (run r20) gives 52.2% utilization in it. Later RTL changes need a reason from a report, a review or a failing test, written in the commit.

## Targets and measured results

Figures of run r13 come from a clean checkout of commit a2f92c6 through detailed routing, finished without the eco stage's repair (its detailed route did not converge), and the whole sign-off run on it.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, setup WNS >= 0 | +40.8 ps at SS, +175.6 ps at TT, +219.7 ps at FF (sign-off, extracted) | r13, a2f92c6 |
| hold at SS and FF | >= 0 | -41.9 ps at SS (13 endpoints), -51.0 ps at TT (40), -66.3 ps at FF (338); the eco stage's repair was not routed | r13, a2f92c6 |
| register-file read with bypass, SS | one cycle | setup: read +40.8 ps, bypass +87.4 ps, write +168.7 ps; hold +58.4, +110.9, +13.7 ps (`scripts/timing_report.tcl`) | r13, a2f92c6 |
| register-file read with bypass, FF | one cycle | setup: read +454.6 ps, bypass +470.9 ps, write +535.7 ps; hold +15.5, +41.1, +7.8 ps | r13, a2f92c6 |
| port registers near the mean clock arrival | 5% of the period (50 ps) | 81.1 ps at SS (258 of 1,224 over), 61.3 ps at TT (4 over), 50.1 ps at FF (1 over) | r13, a2f92c6 |
| clock-pin slew | 60 ps (sign-off, TT) | 59.97 ps at TT, no pin over (112 ps in r09, before the wide leaves were split) | r13, a2f92c6 |
| sounding time, four Nc = 2 users back to back | at most 42,000 cycles | 40,156 cycles | bench run `workload`, r13, a2f92c6 |
| feedthrough latency | exactly two cycles | two cycles in every cycle of bench run `feedthrough`; 513 bits, two registers each, in the routed netlist (`scripts/check_feedthrough.py`) | bench and netlist, r13, a2f92c6 |
| utilization at floorplan | 52% | 52.7% after placement, 55.4% routed (sign-off) | r07, r13, a2f92c6 |
| outline | about 1.3 to 1 | core 252.720 x 194.400 um, die 257.040 x 198.720 um | r13, a2f92c6 |
| cells | about 50,000 (estimate) | 88,809 after synthesis, 103,286 placed after routing (fillers aside) | r13, a2f92c6 |
| SLVT share | at most 32% of cells | 0% of 103,286 cells (`scripts/check_vt.py`) | r13, a2f92c6 |
| static IR drop | at most 3% per rail | 1.93% VDD, 1.90% VSS (13.5 mV), fed over the M9 pin shapes; an estimate, since the macros' 5 and 2 mW are assumed | r13, a2f92c6 |
| power | | 63.7 mW on the workload, 50.6 mW of it the assumed macro power; an estimate | r13, a2f92c6 |
| DRC, LVS, routing | clean | DRC 0 (on 104 of 520 windows, stock-block rules aside), LVS pass (metal traced to pins), 0 router violations | r13, a2f92c6 |
| scan | 16 chains, full scan | 16 chains of 10,629 flops shift in the routed netlist (`scripts/scan_shift.sh`) | r13, a2f92c6 |
| coverage | 90% of lines and branches | 100% of lines and branches | r13, a2f92c6 |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20 | r13, a2f92c6 |
| equivalence, structure, crossings, gate simulation | pass | pass on the routed database (gate simulation 20 of 20 runs) | r13, a2f92c6 |
| RTL-to-netlist registers | pass | 2,327 of 10,656 registers differ, through 49 removed or merged registers and 36 unnamed ones; a trial synthesis passes (r11) | r13, a2f92c6; r11 |

Timing figures rest on the abstract fakeram timing views, so paths through the macros are estimates. `runs/index.rst` lists every run, and `signoff/pending` lists every open item with its figure.

## Open

- Hold misses by up to 66.3 ps at FF, port registers sit up to 81.1 ps from the mean clock arrival at SS, and 22 data pins exceed the slew limit at SS (run r13). The eco stage (`flow/eco.tcl`, `flow/eco_route.tcl`, `make eco`) repairs all three on the routed database, with parasitics extracted in a session of its own (`flow/extract.tcl`), since extraction reorders the wires and the detailed router misreads them (run r14). Its repair held every port register within 34.8 ps of the mean at SS and added 1,294 hold cells in runs r15 and r16. The eco route now routes the whole block again from the guides (2 h 46 min to no violation in r16, about as long as a route that keeps the unchanged wires), and places fillers of both flavours, since slew repair takes some SLVT buffers. Run r19 is that route again, and no sign-off of a repaired layout exists yet.
- The RTL check fails on r13's layout through registers that synthesis removed as constant, merged into table reads or left unnamed. The synthesis in the flow since run r20 keeps them all (`-keepdc`, `memory -nomap -nordff`, module ports split ahead of flop naming) and passes the check on a floorplan database, with placement within 31 ps of the earlier netlist's. Its layout needs a whole run from synthesis.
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
