# Gienah-EFC

Gienah-EFC is the event formatter and compressor of a lightning imager's processing ASIC. It takes 40-bit events from four quadrant event detectors, stores each lane's frame in SRAM with SEC-DED protection, merges the four lanes of a finished frame into raster order, drops the weakest events when the frame would not fit the output queue, codes the rest in exponential-Golomb and Rice codes, and hands framed 32-bit words with a header, time code and CRC-16 to the downlink. It is one flat block, `gienah_efc`, in IHP SG13G2, with ten SRAM macros, closed at 140 MHz for a 15-year life with aging derates.

![Routed layout of run route_first](runs/gienah_efc_routed.png)

## Targets and results

The block is not signed off. The figures below come from the runs named in the last column, recorded in runs/. The routed layout (run route_first) was built from the RTL of commit bc02557 with an intermediate version of the throttle's select change, which later commits replace, so it must be rebuilt from the current commit. The testbench and mutant figures are from CI's own command on a clean clone of commit 171b96f, whose RTL is the current one.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at 140 MHz, slow corner, 1.10 late cell derate | slack at least 0 | +0.196 ns, extracted | route_first (sign-off timing) |
| Hold at every corner | slack at least 0 | -0.068 ns, 38 endpoints at the fast corner | route_first (sign-off timing) |
| Full-frame drain | at most 1,099 cycles | 1,073 cycles | testbench workload run, CI on 171b96f |
| Placed cells | about 32,000 planned, ceiling 64,000 | 47,068 with the lane FIFO depth at 4, its minimum | placement_a278e91 |
| Utilization of the core | 52% | 53.1% placed, 56.3% routed | placement_a278e91, route_first (check-utilization) |
| Data slew | at most 0.8 ns | 38 pins over, worst 0.993 ns | route_first (sign-off electrical) |
| Clock slew at every tree pin, both corners and modes | at most 0.4 ns | 0.288 ns worst, clk_core at the slow corner | route_first (check-clock-slew) |
| Insertion delay per domain | at most 3.0 ns | 2.330, 1.335 and 1.060 ns (core, fabric, downlink), slow corner | route_first (check-clock-latency) |
| Skew per domain, macro pins counted | at most 0.6 ns | 0.759 ns clk_core, 0.128 and 0.097 ns for the others | route_first (check-clock-latency) |
| Clock trunks on Metal4 or Metal5 at 0.40 um | no exception | 2,312 exceptions: 5.3 mm of trunk wire on Metal2 and 10.4 mm on Metal3, against 120 mm on Metal4 and 82 mm on Metal5 | route_first (check-clock-trunks) |
| Nothing on TopMetal2, TM2.bR spacing | none | no shape on TopMetal2 | route_first (check-top-metal2) |
| Aging derate in every mode's constraints | 1.10 and 0.95 on cells, 5% on nets | held in func and shift | route_first (check-derate) |
| Static IR drop per rail | at most 2% | not measured: the run could not read the netlist | route_first |
| Routing | no marker, open or short | 0 markers, 0 opens, 0 shorts | route_first (sign-off routing) |
| Antennas | none | 43 nets | route_first (sign-off antenna) |
| DRC and LVS | clean | not run | |
| Testbench | every run passes | 12 of 12 | CI on 171b96f |
| Mutants | 26 of 30 drawn, 14 of 20 in control | 29 of 30, 20 of 20 | CI on 171b96f |

Every miss stands in signoff/pending with its figure. The block is one flat level, so its own timing is the flat timing.

## Status

Closed:

- The specification, interface description and review record, with every review finding fixed in the specification and covered by a test or a run.
- The RTL of every unit, the Python reference model with 40 directed cases, and the self-checking testbench, whose twelve runs pass on the RTL and on the synthesized netlist.
- Mutants: the bars are met, with one survivor known and argued harmless (doc/verification.rst).
- The flow through placement from a clean checkout, as CI runs it, with the early sign-off and the floorplan check passing. Placed timing at the slow corner is within 5% of the period.
- A first routed, filled layout with a GDS and the hand-off views.

Open:

- Sign-off of the routed layout: antennas, hold at the fast corner, data slew, clock-pin slew at the typical corner (sign-off's 150 ps), core clock skew, trunk segments below Metal4, the reset exceptions, and power and IR, which did not run (signoff/pending). The routed layout must be rebuilt from the current commit.
- Coverage has not been measured, and the RTL is not frozen, so the outline is not fixed yet.
- DRC, LVS, equivalence, structure, crossings and gate-level simulation of the final netlist have not been run on the routed layout. The crossings and structure checks passed on an earlier placed netlist.
- The placed cell count is about 47,000, over the planned 32,000 with the lane FIFO depth at the low end of its range, because the histograms, lane FIFOs, stored positions and head FIFOs that the specification needs take about 12,800 flops (runs/first_synthesis.rst).
- A run of long codes bunched at the end of a full frame can add up to about 70 cycles to the drain, because the queue takes one word a cycle (doc/plan.rst, Code FIFO and accumulator).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, directed cases regenerated unchanged, sign-off of lock, design, testbench and mutants, and the flow to placement with the early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, scan, power grid and placement under build/gienah_efc/ |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command and the project's own checks (scan shift, four-state reset state, clock slew, insertion delay and skew, utilization, clock-trunk report, TopMetal2, aging derate) |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |

The project needs these tools on the machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs pytest and checks that the others are present.

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: ports and registers, with the outcome wherever requests meet.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- doc/integration.rst: notes for the chip's top level.
- doc/verification.rst: the testbench runs, the mutant result and the known weak points.
- runs/: the table of runs and a record of each run that decided something.
