# Gienah-EFC

Gienah-EFC is the event formatter and compressor of a lightning imager's processing ASIC. It takes 40-bit events from four quadrant event detectors, stores each lane's frame in SRAM with SEC-DED protection, merges the four lanes of a finished frame into raster order, drops the weakest events when the frame would not fit the output queue, codes the rest in exponential-Golomb and Rice codes, and hands framed 32-bit words with a header, time code and CRC-16 to the downlink. It is one flat block, `gienah_efc`, in IHP SG13G2, with ten SRAM macros, closed at 140 MHz for a 15-year life with aging derates.

![Routed layout of run eco_slew_hold](runs/gienah_efc_routed.png)

## Targets and results

The block is not signed off. The RTL is frozen at commit e660929, and with it the outline: a core of 1,638.72 by 2,290.68 um in a die of 1,668.48 by 2,313.36 um (3.860 mm2). `make signoff` last ran from a clean checkout of commit a52df04 (run release_a52df04, runs/release_a52df04.rst). The layout figures below come from run eco_slew_hold: release_a52df04's database through detailed routing, then the routed-database stage of commit 8ced2f1 and the finishing stages (runs/eco_slew_hold.rst). Sign-off ran on it in full except DRC, which passed on release_a52df04's layout. The data slew figure comes from run eco_extracted_slew, which added the second pass of the current routed-database stage, a slew repair on extracted wires, to eco_slew_hold's database (runs/eco_extracted_slew.rst); only the timing group of sign-off ran on it. The function figures come from the sign-off command on the frozen RTL. Every miss stands in signoff/pending with its figure, and runs/signoff.csv holds the main figures of eco_slew_hold as `signoff run --record` wrote them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at 140 MHz, slow corner, 1.10 late cell derate | slack at least 0 | +0.137 ns | eco_slew_hold (sign-off timing) |
| Hold and removal at every corner, both modes | slack at least 0 | +0.008 ns worst, fast corner, at a lane input | eco_slew_hold (sign-off timing) |
| Full-frame drain | at most 1,099 cycles | 1,073 cycles | sign-off bench, frozen RTL |
| Cells | about 32,000 planned, ceiling 64,000 | 48,818 synthesized, 53,845 routed with the tree, hold and repair cells (fill aside) | eco_slew_hold |
| Utilization of the core | 52% | 56.3% routed | eco_slew_hold (check-utilization) |
| Data slew | at most 0.8 ns, and the macros' own pin limits | met at every corner in both modes | eco_extracted_slew (sign-off electrical) |
| Clock slew at every tree pin, both corners and modes | at most 0.4 ns | 0.284 ns worst, slow corner | eco_slew_hold (check-clock-slew) |
| Clock-pin slew at the typical corner (sign-off) | at most 150 ps | met | eco_slew_hold (sign-off clocks) |
| Insertion delay per domain | at most 3.0 ns | 2.266, 1.238 and 1.192 ns (core, fabric, downlink), slow corner | eco_slew_hold (check-clock-latency) |
| Skew per domain, macro pins counted | at most 0.6 ns | 0.430, 0.202 and 0.162 ns, slow corner | eco_slew_hold (check-clock-latency) |
| Clock trunks on Metal4 or Metal5 at 0.40 um | no exception | 2,170 exceptions, all trunk wire on Metal2 and Metal3 | eco_slew_hold (check-clock-trunks) |
| Nothing on TopMetal2, TM2.bR spacing | none | no shape on TopMetal2 | eco_slew_hold (check-top-metal2) |
| Aging derate in every mode's constraints | 1.10 and 0.95 on cells, 5% on nets | held in func and shift | eco_slew_hold (check-derate) |
| Static IR drop per rail | at most 2% | 0.47% worst (VSS), at 34.7 mW from the workload run | eco_slew_hold (sign-off ir, power) |
| Routing and antennas | no open, short, marker or antenna | none | eco_slew_hold (sign-off routing, antenna) |
| LVS | clean, with the SRAM macros as the kit's black boxes | eco_slew_hold (sign-off lvs) |
| DRC | clean | clean on release_a52df04's layout, with the SRAM macros as the kit's black boxes; density was not checked; not run on eco_slew_hold | release_a52df04 (sign-off drc) |
| Testbench on RTL, synthesized and final netlists | every run passes | 12 of 12, and 24 of 24 gate-level runs | eco_slew_hold (sign-off bench, gatesim) |
| Coverage | 90% of lines and of branches | 99.2% and 98.0% | sign-off coverage, frozen RTL |
| Mutants | 26 of 30 drawn, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants, frozen RTL |

The block is one flat level, so its own timing is the flat timing.

## Status

Closed:

- The specification, interface description and review record, with every review finding fixed in the specification and covered by a test or a run.
- The RTL of every unit, frozen at commit e660929, with the outline fixed from 52% utilization (doc/plan.rst, Floorplan and RTL freeze).
- The Python reference model with 40 directed cases, and the self-checking testbench, whose twelve runs pass on the RTL, the synthesized netlist and the final netlist.
- Coverage (99.2% of lines, 98.0% of branches) and mutants, both in CI. One mutant survives, and the reason it cannot be seen at the ports is given in doc/verification.rst.
- The flow from a clean checkout through placement, as CI runs it, with the early sign-off and the floorplan check.
- `make signoff` from a clean checkout (run release_a52df04): every stage to GDS, the sign-off command and the project's own checks ran, in 212 minutes.
- On the routed layout: setup and hold in both modes at both corners, clock-pin slew, LVS, equivalence with the synthesized netlist and with the RTL, crossings, structure, gate-level simulation, routing, antennas, the power grid, power, IR drop, macros, constraints and corners pass sign-off, and DRC passed on release_a52df04's layout. The project's own checks pass for scan shift, four-state reset state, clock slew, insertion delay and skew, utilization, TopMetal2 and the aging derate.

Open (signoff/pending):

- Clock trunk segments on Metal2 and Metal3 (2,170). Three different attempts have missed: the trunk rule with the router's normal layer range, a trunk pass of its own after every other net was routed, and the trunk routed first with its room kept while the other nets were routed (runs/trunk_layers.rst, runs/trunk_room.rst). The last cleared the lower layers but had not converged on Metal4 when stopped. The target stays listed with this figure.
- DRC has not run on eco_slew_hold's layout, and `make signoff` has not run from a clean checkout of the current flow, whose routed-database stage changed after release_a52df04.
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
