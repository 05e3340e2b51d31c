# Tomball-SND

Tomball-SND is the uplink sounding separator and steering-angle compressor of a Wi-Fi 7 access point, built as one ASAP7 hard macro at 1.0 GHz. It takes the FFT's stream of one 80 MHz segment, separates eight spatial streams by accumulating the P-matrix inversion for every fourth tone in four 256x256 SRAMs, runs a Givens engine of one vectoring and two rotation CORDIC pipelines over each user's 4x2 channel block, and streams one 64-bit word of 802.11be MU codebook angles per user-tone to the MAC through a 1024-word FIFO of four 256x64 SRAMs. A 512-bit receive sample bus passes through with exactly two register stages. Software sets the stream-to-user map and starts a sounding over APB at 100 MHz.

![Placed layout, cells coloured by unit](runs/r02_placement.png)

The design is not signed off. The flow (runs r07 and r08) takes the registered-sum netlist through placement, a balanced clock tree, global routing with no overflow and detailed routing with no violation; `signoff/pending` lists what is open, each item with its figure.

RTL freeze: commit 8ce0e8e. One change followed it, with its reason in the commit: the channel store registers its sums ahead of the SRAM write (7094277), because the write data missed setup by 48 ps at global route (run r06). The outline that 52% utilization of the synthesized scan netlist gives at 1.3 to 1 is now a core of 252.720 x 194.400 um and a die of 257.040 x 198.720 um (250.992 x 192.240 um and 255.312 x 196.560 um before that change). Later RTL changes need a reason from a report, a review or a failing test, written in the commit.

## Targets and measured results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, setup WNS >= 0 | +57.3 ps at global route (register-file read +82.3 ps, bypass +65.7 ps); +71.8 ps after the clock tree; +156.1 ps at placement with ideal clocks | r08, e74a0a0; r07, e7ff155 |
| hold at SS and FF | >= 0 | +3.8 ps after the clock tree with 11,539 hold buffers; -88.4 ps at global route (FF, `ft_in_*` port registers), left to the eco stage on extracted wires | r07, r08 |
| register-file read with bypass, SS | one cycle | setup at global route: read +82.3 ps, bypass +65.7 ps, write +203.2 ps | r08, e74a0a0 |
| register-file read with bypass, FF | one cycle | not yet measured on this netlist | |
| port registers near the mean clock arrival | 5% of the period (50 ps) | 51.1 ps at SS after the clock tree (63 `fb_tdata` registers behind one clock gate) | r07, e7ff155 |
| sounding time, four Nc = 2 users back to back | at most 42,000 cycles | 40,156 cycles | bench run `workload`, bf63fef |
| feedthrough latency | exactly two cycles | two cycles in every cycle of bench run `feedthrough`; 513 bits, two registers each, in the final netlist of the routed database (`scripts/check_feedthrough.py`) | bench bf63fef; r08, e74a0a0 |
| utilization at floorplan | 52% | 52.7% after placement, 55.2% after the clock tree, 55.4% at global route | r07, r08 |
| outline | about 1.3 to 1 | core 252.720 x 194.400 um, die 257.040 x 198.720 um | r07, 1fadf97 |
| cells | about 50,000 (estimate) | 88,817 after synthesis, 89,430 after placement, 102,972 at global route | r07, r08 |
| SLVT share | at most 32% of cells | 0% of 102,972 cells in the final netlist (`scripts/check_vt.py`) | r08, e74a0a0 |
| static IR drop | at most 3% per rail | not yet measured | |
| scan | 16 chains, full scan | 16 chains of 10,629 flops shift in the final netlist of the routed database (`scripts/scan_shift.sh`, SCAN PASS) | r08, e74a0a0 |
| coverage | 90% of lines and branches | 99.65% of lines, 99.47% of branches (sign-off `coverage`) | 7094277 |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants`, bf63fef |
| equivalence, structure, crossings, gate simulation | pass | pass on the global-route database (sign-off run with it in place of the final database; gate simulation 20 of 20 runs) | r08, e74a0a0 |

Figures before routing rest on placement or global-route wire estimates and on the abstract fakeram timing views, and are estimates. `runs/index.rst` lists every run, and `signoff/pending` lists every open item with its figure.

## Open

- The routed database's GDS, hand-off views and whole sign-off run have not landed yet (see `signoff/pending`). The eco stage, which repairs hold on the routed and extracted database, has not yet run on a routed database.
- Hold at global route misses by up to 88 ps at FF on the feedthrough's input registers; the eco stage repairs hold on the routed, extracted database.
- 63 FIFO output registers sit 51 ps after the mean clock arrival, against sign-off's 50 ps.
- Synthesis gives 88,817 cells against the requirements' estimate of about 50,000 (run r01, run r07).
- Two mutants survive the bench: an inverted clock into one register-file entry's clock gate, and a read address that changes in idle cycles. As far as a reading of the RTL shows, neither changes a port or register value that the specification defines; both are listed, with that reasoning, in `doc/verification.rst`.

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's tests, the four-state reset simulation, the project's own checks on inputs that must fail them, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with its floorplan and constraint checks and `signoff run --early` on the placed database.

    make synth floorplan scan pdn place cts global_route route eco final gds   # the flow, stage by stage
    make signoff                                              # everything, then the whole sign-off run
    make unit                                                 # the unit benches of each part
    make model                                                # the reference model's tests

`THREADS` (default 8) sets the thread count of every tool but the detailed router, which takes `ROUTE_THREADS` (default 12). Stages are rebuilt when the content of their inputs changes. Results go to `build/`.

## Tools

The project needs the machine's `signoff` command (the sign-off tool), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with NumPy and pytest. `.ci/run` installs the Python packages when they are missing.

## Documents

- `doc/specification.rst`: the design, the arithmetic, the schedule, control, resets and clocks.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/microarchitecture.rst`: the units and their ports.
- `doc/floorplan.rst`: floorplan, pins, power grid and clock tree, with the derived sizes.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
