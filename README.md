# Gienah-EFC

Gienah-EFC is the event formatter and compressor of a lightning imager's processing ASIC. It takes 40-bit events from four quadrant event detectors, stores each lane's frame in SRAM with SEC-DED protection, merges the four lanes of a finished frame into raster order, drops the weakest events when the frame would not fit the output queue, codes the rest in exponential-Golomb and Rice codes, and hands framed 32-bit words with a header, time code and CRC-16 to the downlink. It is one flat block, `gienah_efc`, in IHP SG13G2, with ten SRAM macros, closed at 140 MHz for a 15-year life with aging derates.

Release 1.0 is commit d05ed7c. Run release_1_0 made it from a clean checkout of that commit with an empty build folder and the locked limits beside it: `make signoff` gave SIGNOFF PASS from the sign-off command with every one of the project's own checks passing, `make views` wrote the hand-off views, and `signoff run --release` on the same layout gave SIGNOFF PASS with nothing open (runs/release_1_0.rst). Every figure below comes from that run. Later commits change only documents and records. The RTL is frozen at commit e660929, and with it the outline: a core of 1,638.72 by 2,290.68 um in a die of 1,668.48 by 2,313.36 um (3.860 mm2).

![Routed layout of run release_1_0](runs/gienah_efc_routed.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at 140 MHz, slow corner, 1.10 late cell derate | slack at least 0 | +0.066 ns, a macro read path (`u_bucket_store.u_bank_1_1` to `capture[146]`) | release_1_0 (sign-off timing) |
| Hold and removal at every corner, both modes | slack at least 0 | +0.034 ns worst, fast corner, at a lane input | release_1_0 (sign-off timing) |
| Full-frame drain | at most 1,099 cycles | 1,073 cycles | release_1_0 (sign-off bench) |
| Outline | die at most 3,860,000 um2, fixed at RTL freeze | 3,859,794 um2 (1,668.48 by 2,313.36 um) | release_1_0 (sign-off goals) |
| Cells | about 32,000 planned, ceiling 64,000 | 48,818 synthesized, 53,684 placed with the tree, hold and repair cells (fill aside) | release_1_0 |
| Utilization of the core | 52% planned at a cell growth of 1.25, within 5 points | 53.1% placed (growth 1.29), 56.2% routed (growth 1.41) | release_1_0 (check-utilization); placed figure from the same stage of release_3bd71d1 (runs/utilization.rst) |
| Data slew | at most 0.8 ns, and the macros' own pin limits | met at every corner in both modes; worst 0.758 ns at a flop's D pin (slow), 0.330 ns at a queue data pin against its 0.476 ns (typical) | release_1_0 (sign-off electrical) |
| Clock slew at every tree pin, both corners and modes | at most 0.4 ns | 0.343 ns worst, slow corner, at a `clk_core` junction buffer | release_1_0 (check-clock-slew) |
| Clock-pin slew at the typical corner (sign-off) | at most 150 ps | 139 ps worst | release_1_0 (sign-off clocks) |
| Insertion delay per domain | at most 3.0 ns | 2.226, 1.213 and 1.200 ns (core, fabric, downlink), slow corner | release_1_0 (check-clock-latency) |
| Skew per domain, macro pins counted | at most 0.6 ns | 0.432, 0.178 and 0.159 ns, slow corner | release_1_0 (check-clock-latency) |
| Clock trunk | 0.40 um segments on Metal4 or Metal5, 0.42 um spacing, no landing or patch in series, at most 0.171 mA a via cut | no exception in 12,263 segments, no patch in series, nearest other net 0.420 um, worst cut 0.067 mA | release_1_0 (check-clock-trunks); via stacks measured on the same layout of release_3bd71d1 (runs/trunk_via_stacks.rst) |
| Nothing on TopMetal2, TM2.bR spacing | none | no shape on TopMetal2 | release_1_0 (check-top-metal2) |
| Aging derate in every mode's constraints | 1.10 and 0.95 on cells, 5% on nets | held in func and shift | release_1_0 (check-derate) |
| Static IR drop per rail | at most 2% | 0.43% worst, at 34.3 mW from the workload run | release_1_0 (sign-off ir, power) |
| Routing and antennas | no open, short, marker or antenna | none | release_1_0 (sign-off routing, antenna) |
| LVS | clean, with the SRAM macros as the kit's black boxes | clean | release_1_0 (sign-off lvs) |
| DRC | clean | clean, with the SRAM macros as the kit's black boxes; density was not checked | release_1_0 (sign-off drc) |
| Testbench on RTL, synthesized and final netlists | every run passes | 12 of 12, and 24 of 24 gate-level runs | release_1_0 (sign-off bench, gatesim) |
| Coverage | 90% of lines and of branches | 99.2% and 98.0% | release_1_0 (sign-off coverage) |
| Mutants | 26 of 30 drawn, 14 of 20 in control | 29 of 30, 20 of 20 | release_1_0 (sign-off mutants) |
| Liberty views against the block's own timing | interface setup, hold and clock-to-output | within 0.03 ns at slow and 0.01 ns at fast, with the derates | release_1_0 (runs/liberty_views.rst) |

The block is one flat level, so its own timing is the flat timing.

## Status

Closed:

- The specification, the interface description and the review record, with every review finding fixed and covered by a test or a run, or listed below.
- The RTL, frozen at commit e660929 with the outline. The cells grew by 1.41 from the frozen netlist to the routed design against the planned 1.25, half of it through the mux-D scan flops, so the routed design fills 56.2% of the core against 52%, within the utilization check's 5 points.
- The reference model, the testbench (twelve runs on the RTL, the synthesized and the final netlist), coverage and mutants.
- Release 1.0, run release_1_0: the flow from a clean checkout of commit d05ed7c to GDS, the sign-off command with the locked limits applying (SIGNOFF PASS, 30 groups passed, with the outline goal), every own check, and `signoff run --release` on the same layout (SIGNOFF PASS, nothing open).
- The hand-off views of that run (doc/integration.rst): GDS, abstract, netlists with and without supply pins, SPEF and Liberty at both corners, the SDC and timing reports of both modes, the clock-trunk report, the scan chains and a manifest. The Liberty views hold the block's derates in their setup and hold arcs and agree with the block's own timing to 0.03 ns.
- The clock trunk on Metal4 and Metal5. Every trunk via has one cut, and every cut on those layers lies inside a 0.40 um segment or on the next cut of its stack, so the router's 2,878 minimum-area patches there lie beside the current path, as the specification's trunk rule allows (Clock tree and power grid). The worst cut carries 39% of its 15-year current limit. The earlier attempts are in the trunk history under runs/.

Open:

- The worst setup path (`u_bucket_store.u_bank_1_1` to `capture[146]`) closes at +0.066 ns only in the repair on the routed database, after -0.087 ns at global routing. The lane 1 macro's clock pin hangs on a leaf of lane 0's flops (`clknet_3_1__leaf_clk_core_lane_0_tap_3_clock`), whose buffer sits in lane 0's channel and whose net has 1,236 um of wire, with 0.342 ns of slew at the slow corner and the latest macro clock arrival (2.223 ns). The tree stage found the macro's own leaves full or gated and took the nearest leaf with room. The next step is a leaf of its own for each bucket macro clock pin in its pin channel, with the capture flops held to the channel.
- The first pass of the repair on the routed database judges the buffers it adds without wire. It left that path at -0.016 ns, -0.199 ns once extracted, and only the slew pass's sizing on the extracted wires brought it to +0.079 ns.
- About 48,800 cells are synthesized against the planned 32,000, because the histograms, lane FIFOs, stored positions and head FIFOs need about 12,800 flops.
- A run of long codes bunched at the end of a full frame can add up to about 70 cycles to the drain, because the queue takes one word a cycle.
- One of 30 drawn mutants survives. It removes the reset of frame control's code snapshot, which is loaded with every strobe before the lanes read it, so no port shows it (doc/verification.rst).
- The settled trunk rule (every cut on Metal4 and Metal5 inside a segment or on the next cut, 0.42 um spacing, current a cut) was measured once by the scripts in runs/measure on the layout of release_3bd71d1, which release_1_0 repeats byte for byte. The clock-trunk check of `make signoff` judges layer and width only.
- The Liberty views take each input with an ideal edge at the pin, so they read an input's setup up to 0.03 ns smaller than the block's own timing with an `sg13g2_buf_4` driver at the slow corner. Each output has one clock-to-output arc, and the supply pins have no pg_pin groups.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, directed cases regenerated unchanged, sign-off of lock, design, testbench, coverage and mutants, and the flow to placement with the early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, scan, power grid and placement under build/gienah_efc/ |
| `make finish` | the clock tree, repair, global and detailed routing, the repair on the routed database and fill |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command and the project's own checks (scan shift, four-state reset state, clock slew, insertion delay and skew, utilization, clock-trunk report, TopMetal2, aging derate) |
| `make views` | the hand-off views of the final database under build/gienah_efc/views/: GDS, LEF, netlists, SPEF and Liberty at both corners, SDC and timing reports of both modes, clock-trunk report, scan chains and a manifest (`RUN=name` names the run in it) |

The project needs these tools on the machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs pytest and checks that the others are present.

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: ports and registers, with the outcome wherever requests meet.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- doc/integration.rst: notes for the chip's top level.
- doc/verification.rst: the testbench runs, the mutant result and the known weak points.
- runs/: the table of runs and a record of each run that decided something.
