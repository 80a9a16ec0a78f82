# Gienah-EFC

Gienah-EFC is the event formatter and compressor of a lightning imager's processing ASIC. It takes 40-bit events from four quadrant event detectors, stores each lane's frame in SRAM with SEC-DED protection, merges the four lanes of a finished frame into raster order, drops the weakest events when the frame would not fit the output queue, codes the rest in exponential-Golomb and Rice codes, and hands framed 32-bit words with a header, time code and CRC-16 to the downlink. It is one flat block, `gienah_efc`, in IHP SG13G2, with ten SRAM macros, closed at 140 MHz for a 15-year life with aging derates.

![Routed layout of run release_479b8f8](runs/gienah_efc_routed.png)

## Targets and results

The block is not signed off. The RTL is frozen at commit e660929, and with it the outline: a core of 1,638.72 by 2,290.68 um in a die of 1,668.48 by 2,313.36 um (3.860 mm2). The table below comes from run release_479b8f8 (runs/release_479b8f8.rst), `make signoff` from a clean checkout of commit 479b8f8, the last full run whose sign-off command gave SIGNOFF PASS. That run failed only on the project's clock-trunk report, with 2,141 exceptions, and runs/signoff.csv holds its main figures as `signoff run --record` wrote them. The flow has changed since, to route the clock trunk first and keep it (doc/plan.rst, Clock tree and power grid). Its first full run, release_f1305bd at commit f1305bd (runs/release_f1305bd.rst), gave SIGNOFF FAIL. The trunk's room had left out the router's patches, so other nets were routed over them (75 shorts), and the new clock tree missed setup by 0.072 ns and the typical-corner clock-pin slew at one flop. The room now keeps the patches. Detailed routing of the current flow then passes the sign-off routing and antenna groups, and the project's clock-trunk report finds no exception in it (run trunk_patches), though that report reads wire paths only and misses the router's patches. No full run of the current flow has been made. Every miss stands in signoff/pending with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at 140 MHz, slow corner, 1.10 late cell derate | slack at least 0 | +0.137 ns | release_479b8f8 (sign-off timing) |
| Hold and removal at every corner, both modes | slack at least 0 | +0.008 ns worst, fast corner, at a lane input | release_479b8f8 (sign-off timing) |
| Full-frame drain | at most 1,099 cycles | 1,073 cycles | release_479b8f8 (sign-off bench) |
| Cells | about 32,000 planned, ceiling 64,000 | 48,818 synthesized, 53,846 routed with the tree, hold and repair cells (fill aside) | release_479b8f8 |
| Utilization of the core | 52% | 56.3% routed | release_479b8f8 (check-utilization) |
| Data slew | at most 0.8 ns, and the macros' own pin limits | met at every corner in both modes; worst 0.563 ns at a queue data pin against its 0.595 ns | release_479b8f8 (sign-off electrical) |
| Clock slew at every tree pin, both corners and modes | at most 0.4 ns | 0.284 ns worst, slow corner | release_479b8f8 (check-clock-slew) |
| Clock-pin slew at the typical corner (sign-off) | at most 150 ps | 123 ps worst | release_479b8f8 (sign-off clocks) |
| Insertion delay per domain | at most 3.0 ns | 2.267, 1.238 and 1.191 ns (core, fabric, downlink), slow corner | release_479b8f8 (check-clock-latency) |
| Skew per domain, macro pins counted | at most 0.6 ns | 0.431, 0.203 and 0.161 ns, slow corner | release_479b8f8 (check-clock-latency) |
| Clock trunks on Metal4 or Metal5 at 0.40 um | no exception | 2,141 exceptions, all trunk wire on Metal2 and Metal3 | release_479b8f8 (check-clock-trunks) |
| Nothing on TopMetal2, TM2.bR spacing | none | no shape on TopMetal2 | release_479b8f8 (check-top-metal2) |
| Aging derate in every mode's constraints | 1.10 and 0.95 on cells, 5% on nets | held in func and shift | release_479b8f8 (check-derate) |
| Static IR drop per rail | at most 2% | 0.47% worst (VSS), at 34.7 mW from the workload run | release_479b8f8 (sign-off ir, power) |
| Routing and antennas | no open, short, marker or antenna | none | release_479b8f8 (sign-off routing, antenna) |
| LVS | clean, with the SRAM macros as the kit's black boxes | clean | release_479b8f8 (sign-off lvs) |
| DRC | clean | clean, with the SRAM macros as the kit's black boxes; density was not checked | release_479b8f8 (sign-off drc) |
| Testbench on RTL, synthesized and final netlists | every run passes | 12 of 12, and 24 of 24 gate-level runs | release_479b8f8 (sign-off bench, gatesim) |
| Coverage | 90% of lines and of branches | 99.2% and 98.0% | release_479b8f8 (sign-off coverage) |
| Mutants | 26 of 30 drawn, 14 of 20 in control | 29 of 30, 20 of 20 | release_479b8f8 (sign-off mutants) |

The block is one flat level, so its own timing is the flat timing.

## Status

Closed:

- The specification, interface description and review record, with every review finding fixed in the specification and covered by a test or a run.
- The RTL of every unit, frozen at commit e660929, with the outline fixed from 52% utilization (doc/plan.rst, Floorplan and RTL freeze).
- The Python reference model with 40 directed cases, and the self-checking testbench, whose twelve runs pass on the RTL, the synthesized netlist and the final netlist.
- Coverage (99.2% of lines, 98.0% of branches) and mutants, both in CI. One mutant survives, and the reason it cannot be seen at the ports is given in doc/verification.rst.
- The flow from a clean checkout through placement, as CI runs it, with the early sign-off and the floorplan check.
- `make signoff` from a clean checkout of the earlier flow (run release_479b8f8, built to detailed routing at commit d31c998, whose stages up to there are those of 479b8f8): every stage to GDS, the sign-off command and the project's own checks ran, in about 215 minutes.
- On that run's routed layout the sign-off command passes: setup and hold in both modes at every corner, slew, capacitance and fanout, clock-pin slew, LVS, DRC, equivalence with the synthesized netlist and with the RTL, crossings, structure, gate-level simulation, routing, antennas, the power grid, power, IR drop, macros, constraints, corners and the drain goal. Its lock group does not apply in a clone outside the project's folder, and passes in the project's folder. The project's own checks pass for scan shift, four-state reset state, clock slew, insertion delay and skew, utilization, TopMetal2 and the aging derate.

Open (signoff/pending):

- The clock trunk on Metal4 and Metal5 alone. The fifth attempt routes the trunk alone first, lifts its wires with their room kept, routes every other net around the room and attaches the same wires again. Detailed routing then leaves no trunk wire segment below Metal4 (run trunk_patches). The repair on the routed database still changes trunk nets: its leaf balancing puts delay cells ahead of leaf buffers (46 in run release_f1305bd), and the changed trunk nets did not route on Metal4 and Metal5 alone among the finished wires (runs/eco_trunk_nets.rst), so they are routed over the whole signal range and leave trunk segments below Metal4. The clock-trunk report reads wire paths only, so it has never listed the router's patches, which fill out the minimum area at via landings: about 2,900 of them lie on Metal4 and Metal5 at 0.2 um wide (runs/trunk_patches.rst). The four earlier attempts are in runs/trunk_layers.rst, runs/trunk_room.rst and runs/trunk_landings.rst, and the last complete run of the earlier flow left 2,141 exceptions.
- Routing, LVS and DRC of run release_f1305bd: 75 shorts and 399 spacing faults against the trunk's patches, which the room now keeps. A full run must confirm the fix.
- Setup of -0.072 ns at one endpoint (`u_bucket_store.read_select[1]` to `u_merge.transport_drop[1]`, not traced yet), and 227 ps of clock-pin slew at the typical corner at `u_out_queue.write_address[0]`, both in run release_f1305bd with the leaf buffers moved in the clock tree stage. That flop's leaf net reaches it 190 um from its buffer, because the stray sinks are moved before the leaf buffers.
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
