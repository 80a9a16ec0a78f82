# Gienah-EFC

Gienah-EFC is the event formatter and compressor of a lightning imager's processing ASIC. It takes 40-bit events from four quadrant event detectors, stores each lane's frame in SRAM with SEC-DED protection, merges the four lanes of a finished frame into raster order, drops the weakest events when the frame would not fit the output queue, codes the rest in exponential-Golomb and Rice codes, and hands framed 32-bit words with a header, time code and CRC-16 to the downlink. It is one flat block, `gienah_efc`, in IHP SG13G2, with ten SRAM macros, closed at 140 MHz for a 15-year life with aging derates.

![Routed layout of run release_3bd71d1](runs/gienah_efc_routed.png)

## Targets and results

The block's layout is signed off: `make signoff` of run release_3bd71d1 (runs/release_3bd71d1.rst), made from a clean checkout of commit 3bd71d1 with an empty build folder, gave SIGNOFF PASS from the sign-off command, and every one of the project's own checks passed in the same run. The RTL is frozen at commit e660929, and with it the outline: a core of 1,638.72 by 2,290.68 um in a die of 1,668.48 by 2,313.36 um (3.860 mm2). The figures below come from that run; its saved databases have the same bytes as those of the earlier run release_db9c647 (runs/release_db9c647.rst, built with the same flow in a build folder started again as the flow was corrected), except the global-routing database, which differs in 12 bytes while its reports are the same and every database after it is the same again. runs/signoff.csv holds its main figures as `signoff run --record` wrote them, in a second run of the groups that make them (bench, size, placement, slack, sdc, exceptions, constrained, power, routing) on the same layout. The clock trunk is routed first on Metal4 and Metal5 and kept while every other net is routed around it (doc/plan.rst, Clock tree and power grid). What stays open is listed under Status.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at 140 MHz, slow corner, 1.10 late cell derate | slack at least 0 | +0.066 ns, a macro read path (`u_bucket_store.u_bank_1_1` to `capture[146]`) | release_3bd71d1 (sign-off timing) |
| Hold and removal at every corner, both modes | slack at least 0 | +0.034 ns worst, fast corner, at a lane input | release_3bd71d1 (sign-off timing) |
| Full-frame drain | at most 1,099 cycles | 1,073 cycles | release_3bd71d1 (sign-off bench) |
| Cells | about 32,000 planned, ceiling 64,000 | 48,818 synthesized, 53,684 placed with the tree, hold and repair cells (fill aside) | release_3bd71d1 |
| Utilization of the core | 52% | 56.2% routed | release_3bd71d1 (check-utilization) |
| Data slew | at most 0.8 ns, and the macros' own pin limits | met at every corner in both modes; worst 0.758 ns at a flop's D pin (slow), 0.330 ns at a queue data pin against its 0.476 ns (typical) | release_3bd71d1 (sign-off electrical) |
| Clock slew at every tree pin, both corners and modes | at most 0.4 ns | 0.343 ns worst, slow corner, at a `clk_core` junction buffer | release_3bd71d1 (check-clock-slew) |
| Clock-pin slew at the typical corner (sign-off) | at most 150 ps | 139 ps worst | release_3bd71d1 (sign-off clocks) |
| Insertion delay per domain | at most 3.0 ns | 2.226, 1.213 and 1.200 ns (core, fabric, downlink), slow corner | release_3bd71d1 (check-clock-latency) |
| Skew per domain, macro pins counted | at most 0.6 ns | 0.432, 0.178 and 0.159 ns, slow corner | release_3bd71d1 (check-clock-latency) |
| Clock trunks on Metal4 or Metal5 at 0.40 um | no exception | none: 12,263 trunk segments on Metal4 and Metal5, 0 below; 2,878 router patches 0.15 to 0.20 um wide at via landings on Metal4 and Metal5, counted apart (see Status) | release_3bd71d1 (check-clock-trunks) |
| Nothing on TopMetal2, TM2.bR spacing | none | no shape on TopMetal2 | release_3bd71d1 (check-top-metal2) |
| Aging derate in every mode's constraints | 1.10 and 0.95 on cells, 5% on nets | held in func and shift | release_3bd71d1 (check-derate) |
| Static IR drop per rail | at most 2% | 0.43% worst, at 34.3 mW from the workload run | release_3bd71d1 (sign-off ir, power) |
| Routing and antennas | no open, short, marker or antenna | none | release_3bd71d1 (sign-off routing, antenna) |
| LVS | clean, with the SRAM macros as the kit's black boxes | clean | release_3bd71d1 (sign-off lvs) |
| DRC | clean | clean, with the SRAM macros as the kit's black boxes; density was not checked | release_3bd71d1 (sign-off drc) |
| Testbench on RTL, synthesized and final netlists | every run passes | 12 of 12, and 24 of 24 gate-level runs | release_3bd71d1 (sign-off bench, gatesim) |
| Coverage | 90% of lines and of branches | 99.2% and 98.0% | release_3bd71d1 (sign-off coverage) |
| Mutants | 26 of 30 drawn, 14 of 20 in control | 29 of 30, 20 of 20 | release_3bd71d1 (sign-off mutants) |

The block is one flat level, so its own timing is the flat timing.

## Status

Closed:

- The specification, interface description and review record, with every review finding fixed in the specification and covered by a test or a run.
- The RTL of every unit, frozen at commit e660929, with the outline fixed from 52% utilization (doc/plan.rst, Floorplan and RTL freeze).
- The Python reference model with 40 directed cases, and the self-checking testbench, whose twelve runs pass on the RTL, the synthesized netlist and the final netlist.
- Coverage (99.2% of lines, 98.0% of branches) and mutants, both in CI. One mutant survives, and the reason it cannot be seen at the ports is given in doc/verification.rst.
- The flow from a clean checkout through placement, as CI runs it, with the early sign-off and the floorplan check.
- `make signoff` of run release_3bd71d1, from a clean checkout with an empty build folder: every stage to GDS, the sign-off command and the project's own checks, all passing. The sign-off command passed setup and hold in both modes at every corner, slew, capacitance and fanout, clock-pin slew, LVS, DRC, equivalence with the synthesized netlist and with the RTL, crossings, structure, gate-level simulation, routing, antennas, the power grid, power, IR drop, macros, constraints, corners, the drain goal and the record. Its lock group does not apply in a clone outside the project's folder, and passes in the project's folder. The own checks passed for scan shift, four-state reset state, clock slew, insertion delay and skew, utilization, the clock-trunk report, TopMetal2 and the aging derate. `make views` wrote the hand-off views from the same build.
- The clock trunk on Metal4 and Metal5 alone (runs/release_db9c647.rst): routed first and kept, with the leaf delay cells placed at global routing so that the repair on the routed database changed no trunk net. The earlier attempts are in runs/trunk_layers.rst, runs/trunk_room.rst, runs/trunk_landings.rst, runs/release_f1305bd.rst and runs/eco_patched.rst.

Open:

- The trunk's via stacks carry 2,878 patches that the router adds to fill out the minimum metal area at via landings on Metal4 and Metal5 (0.15 to 0.20 um wide, at most 0.58 um long). The clock-trunk report reads them from the wires and counts them as via landings, not trunk segments. Under a reading of the width rule that takes in every shape of a trunk net they would not meet 0.40 um; signoff/pending lists this (runs/trunk_patches.rst).
- The tightest setup path, a read of `u_bucket_store.u_bank_1_1`, closes only at the repair on the routed database. The macro's clock pin hangs on a leaf net beside lane 0's flops (`clknet_3_1__leaf_clk_core_lane_0_tap_3_clock`), with 0.342 ns of slew at the slow corner against the 0.4 ns clock-slew limit and the latest macro clock arrival (2.223 ns), and global routing left the path at -0.202 ns (run release_3bd71d1). This was not changed.
- The first pass of the repair on the routed database judges the nets of the buffers it adds without wire; only the sizing on the extracted wires in the slew pass that follows corrects a buffer put on a long net (runs/release_db9c647.rst).
- The cell count is about 48,800 synthesized, over the planned 32,000 with the lane FIFO depth at the low end of its range, because the histograms, lane FIFOs, stored positions and head FIFOs that the specification needs take about 12,800 flops (runs/first_synthesis.rst).
- A run of long codes bunched at the end of a full frame can add up to about 70 cycles to the drain, because the queue takes one word a cycle (doc/plan.rst, Code FIFO and accumulator).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, directed cases regenerated unchanged, sign-off of lock, design, testbench, coverage and mutants, and the flow to placement with the early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, scan, power grid and placement under build/gienah_efc/ |
| `make finish` | the clock tree, repair, global and detailed routing, the repair on the routed database and fill |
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
