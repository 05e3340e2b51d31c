# Tomball-SND

Tomball-SND is the uplink sounding separator and steering-angle compressor of a Wi-Fi 7 access point, built as one ASAP7 hard macro at 1.0 GHz. It takes the FFT's stream of one 80 MHz segment, separates eight spatial streams by accumulating the P-matrix inversion for every fourth tone in four 256x256 SRAMs, runs a Givens engine of one vectoring and two rotation CORDIC pipelines over each user's 4x2 channel block, and streams one 64-bit word of 802.11be MU codebook angles per user-tone to the MAC through a 1024-word FIFO of four 256x64 SRAMs. A 512-bit receive sample bus passes through with exactly two register stages. Software sets the stream-to-user map and starts a sounding over APB at 100 MHz.

![Placed layout, cells coloured by unit](runs/r02_placement.png)

The design is not signed off. It has been taken through global placement, the clock tree and global routing on the designed floorplan, with timing met at SS and FF after the clock tree on placement estimates and within 9 ps at global route. The first detailed route was stopped by its wall-clock limit after three iterations with 1,721 violations left (run r05), so there is no routed database, GDS or whole sign-off run yet; `signoff/pending` lists what is open.

RTL freeze: commit 8ce0e8e. The outline that 52% utilization of the synthesized scan netlist gives at 1.3 to 1 is a core of 250.992 x 192.240 um and a die of 255.312 x 196.560 um. Later RTL changes need a reason from a report, a review or a failing test, written in the commit.

## Targets and measured results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, setup WNS >= 0 | -48.0 ps on 13 SRAM write-data pins at global route of the current tree, every other group met (register-file read +69.5 ps); -3.3 ps after the tree; +153 ps at placement with ideal clocks | r06, r03 (fourth tree), 03e54ce; r02, b82c35c |
| hold at SS and FF | >= 0 | +11.8 ps after the current clock tree, with 14,447 hold buffers | r03 (fourth tree, 03e54ce) |
| register-file read with bypass, SS | one cycle | setup: read +88.7 ps, bypass +120.7 ps, write +326.7 ps after the current clock tree | r03 (fourth tree, 03e54ce) |
| register-file read with bypass, FF | one cycle | hold: read +16.5 ps, bypass +45.2 ps, write +20.1 ps after the current clock tree | r03 (fourth tree, 03e54ce) |
| port registers near the mean clock arrival | 5% of the period (50 ps) | 48.9 ps at SS (`fb_*` outputs), 36.8 ps at FF | r03 (fourth tree, 03e54ce) |
| sounding time, four Nc = 2 users back to back | at most 42,000 cycles | 40,156 cycles | bench run `workload`, 86b6677 |
| feedthrough latency | exactly two cycles | two cycles in every cycle of bench run `feedthrough`; two registers on every bit in the placed netlist (`scripts/check_feedthrough.py`) | bench 9b3851c, 6984aaa |
| utilization at floorplan | 52% | 52.1% at floorplan, 52.8% after placement, 55.6% after the clock tree | r02, r03 |
| outline | about 1.3 to 1 | core 250.992 x 192.240 um, die 255.312 x 196.560 um | r01, b82c35c |
| cells | about 50,000 (estimate) | 86,742 after synthesis, 102,961 after hold repair | r01, r03 |
| SLVT share | at most 32% of cells | 0% after the clock tree, 0.1% after global-route repair | r03 |
| static IR drop | at most 3% per rail | not yet measured | |
| scan | 16 chains, full scan | 16 chains of 9,596 flops shift in the placed netlist and in the restitched clock-tree netlist (`scripts/scan_shift.sh`) | 6984aaa, 03e54ce |
| coverage | 90% of lines and branches | 99.65% of lines, 99.47% of branches | sign-off `coverage`, 9b3851c |
| mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 19 of 20 | sign-off `mutants`, 9b3851c |
| equivalence, structure, crossings, gate simulation | pass | pass on the global-route database (trial run before routing) | r04 |

Figures before routing rest on placement or global-route wire estimates and on the abstract fakeram timing views, and are estimates. `runs/index.rst` lists every run, and `signoff/pending` lists every open item with its figure.

## Open

- Detailed routing took 44 to 60 minutes an iteration and 35 GB, and was stopped after three iterations with 1,721 violations (run r05). The GDS, the hand-off views and the whole sign-off run have not been made, so no check of the final layout has been run.
- The first clock tree spread flop arrivals from 457 to 628 ps at SS, and the builder balances the gated branches against the free registers only coarsely. With the chains restitched by leaf clock, hold repair still needs about 14,000 buffers.
- The channel store's SRAM write data misses setup: -3.3 ps after the current tree and -48 ps at its global route (run r06), because the 16-bit accumulator add and the macro's setup share one cycle while the macro is clocked ahead of the registers. Three other SRAM clock taps were tried and were worse (runs r03, r06). The fix is an RTL change after freeze: register the sums, and write three cycles after the read.
- Synthesis gives 86,742 cells against the requirements' estimate of about 50,000 (run r01).
- Four mutants survive the bench (two in the APB registers, one in a clock gate and one on the core reset flag); the bars are met.

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's tests, the four-state reset simulation, the project's own checks on inputs that must fail them, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with its floorplan and constraint checks and `signoff run --early` on the placed database.

    make synth floorplan scan pdn place cts route final gds   # the flow, stage by stage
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
