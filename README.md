# Gienah-EFC

Gienah-EFC is the event formatter and compressor of a lightning imager's processing ASIC. It takes 40-bit events from four quadrant event detectors, stores each lane's frame in SRAM with SEC-DED protection, merges the four lanes of a finished frame into raster order, drops the weakest events when the frame would not fit the output queue, codes the rest in exponential-Golomb and Rice codes, and hands framed 32-bit words with a header, time code and CRC-16 to the downlink. It is one flat block, `gienah_efc`, in IHP SG13G2, with ten SRAM macros, closed at 140 MHz for a 15-year life with aging derates.

Release 2.0 is in work and not made yet. It is a base-layer respin with exactly release 1.2's function: the RTL, testbench and reference model of release 1.2 with its patch folded in, laid out afresh from synthesis by release 1.1's flow, with about 1,400 spare cells in clusters over the standard-cell area so that later changes can be made in the metal layers alone. The same respin repairs hold after the clock leaf balancing in a stage of its own, builds every clock leaf with at most 7 sinks, and keeps each leaf buffer on the same side of every macro as its registers, which was the cause of the 147 ps clock-pin slew at the typical corner in releases 1.1 and 1.2 (runs/clock_leaf_sides.rst). Until release 2.0 is made, the layout figures below are release 1.2's.

Release 1.2 is commit 0250160, made by run release_1_2 (runs/release_1_2.rst). It added a clear of the core status counters (register `CLEAR` at 0x018, `ID` 0xEFC00002) as an ECO on the routed database of release 1.1, and gave SIGNOFF PASS with every own check passing. Release 1.1 is commit dc6306b, made by run release_1_1 (runs/release_1_1.rst), which gave every macro clock pin a clock leaf of its own. Release 1.0 is commit d05ed7c, made by run release_1_0 (runs/release_1_0.rst). The RTL was frozen at commit e660929, and with it the outline: a core of 1,638.72 by 2,290.68 um in a die of 1,668.48 by 2,313.36 um (3.860 mm2), which release 2.0 keeps.

To rebuild an earlier release, clone the repository into a new folder, check out the release's commit and run `make signoff` there with an empty build folder. Release 1.2's commit rebuilds release 1.1's database first, checks it against release 1.1's digests and then makes the ECO, in about 4 h 30 min. These rebuilds were not run again for release 2.0. The locked limits now hold release 1.2's folded RTL and testbench, so the sign-off command's lock group fails on those older commits beside the current lock, while every other group judges them as before.

![Routed layout of run release_1_2](runs/gienah_efc_routed.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at 140 MHz, slow corner, 1.10 late cell derate | slack at least 0; +0.15 ns aimed for in release 1.1 | +0.288 ns, merge select (`u_merge.head[49]` to `u_merge.remaining[13]`); decoder paths from +0.290 ns, macro reads from +0.403 ns | release_1_2 (sign-off timing); classes from runs/worst_endpoints.rst on release 1.1's layout, where the same path read the same slack |
| Setup in mode shift, slow corner | slack at least 0 | +3.449 ns, a status snapshot bound | release_1_2 (sign-off timing) |
| Hold and removal at every corner, both modes | slack at least 0 | +0.060 ns worst, fast corner, at a register's scan input (`ahb_hrdata[0]`); +0.112 ns at the slow corner, at a bank 3.0 data input | release_1_2 (sign-off timing) |
| Full-frame drain | at most 1,099 cycles | 1,073 cycles | release_1_2 (sign-off bench) |
| Outline | die at most 3,860,000 um2, fixed at RTL freeze | 3,859,794 um2 (1,668.48 by 2,313.36 um) | release_1_2 (sign-off goals) |
| Cells | about 32,000 planned, ceiling 64,000 | 48,981 synthesized, 53,912 placed with the tree, hold and repair cells (fill aside) | release_1_2 |
| Utilization of the core | 52% planned at a cell growth of 1.25, within 5 points | 53.1% placed (growth 1.29), 56.2% routed | release_1_2 (check-utilization); placed figure from release_3bd71d1 (runs/utilization.rst), whose placement is that of release 1.1, which release 1.2 keeps |
| Macro clock pins | a leaf of their own within 50 um, within 0.6 ns of the latest sink | 12 leaves, 7.5 to 9.6 um from their pins; 0.27 to 0.40 ns before the latest sink (slow) | release_44aeed1 (tree stage log), slew_driver (runs/measure/macro_paths.tcl), both on the layout of release 1.1, whose clock tree release 1.2 keeps (sign-off frozen) |
| Data slew | at most 0.8 ns, and the macros' own pin limits | met at every corner in both modes; worst 0.762 ns (slow), 0.320 ns at a bank data pin against its 0.476 ns (typical) | release_1_2 (sign-off electrical) |
| Clock slew at every tree pin, both corners and modes | at most 0.4 ns | 0.317 ns worst, slow corner, at a `clk_core` junction buffer | release_1_2 (check-clock-slew) |
| Clock-pin slew at the typical corner (sign-off) | at most 150 ps | 147 ps worst, at `u_out_queue.launch_address[2]` | release_1_2 (sign-off clocks) |
| Insertion delay per domain | at most 3.0 ns | 2.151, 1.214 and 1.216 ns (core, fabric, downlink), slow corner | release_1_2 (check-clock-latency) |
| Skew per domain, macro pins counted | at most 0.6 ns | 0.396, 0.178 and 0.272 ns, slow corner | release_1_2 (check-clock-latency) |
| Clock trunk, the whole rule | 0.40 um segments on Metal4 or Metal5, 0.42 um spacing, cuts inside a segment or on the next cut, nothing in series, at most 0.171 mA a cut | no exception in 12,168 segments, nearest other net 0.420 um, worst cut 0.0626 mA | release_1_2 (check-clock-trunks) |
| Nothing on TopMetal2, TM2.bR spacing | none | no shape on TopMetal2 | release_1_2 (check-top-metal2) |
| Aging derate in every mode's constraints | 1.10 and 0.95 on cells, 5% on nets | held in func and shift | release_1_2 (check-derate) |
| Static IR drop per rail | at most 2% | 0.48% worst (VSS), at 34.43 mW from the workload run | release_1_2 (sign-off ir, power) |
| Routing and antennas | no open, short, marker or antenna | none | release_1_2 (sign-off routing, antenna) |
| LVS | clean, with the SRAM macros as the kit's black boxes | clean | release_1_2 (sign-off lvs) |
| DRC | clean | clean, with the kit's extra rules and the SRAM macros as the kit's black boxes; density was not checked | release_1_2 (sign-off drc) |
| Testbench on RTL, synthesized and final netlists | every run passes | 12 of 12 on the patched RTL and testbench, and 24 of 24 gate-level runs | release_1_2 (sign-off bench, gatesim) |
| Coverage | 90% of lines and of branches | 99.2% and 98.2% | release_1_2 (sign-off coverage) |
| Mutants | 26 of 30 drawn, 14 of 20 in control | 29 of 30, 20 of 20 | release_1_2 (sign-off mutants) |
| Liberty views against the block's own timing | interface setup, hold and clock-to-output | within 0.027 ns at slow and 0.008 ns at fast, with the derates | release_1_2 (scripts/liberty_compare.tcl, runs/release_1_2.rst) |

The targets of the counter clear ECO, run release_1_2:

| Target of the ECO | Limit | Measured | Run |
|---|---|---|---|
| Start | release 1.1's routed database, checked in every run | final DEF and netlist digests, cells, wire, setup and hold equal to runs/release_1_1_start.json | release_1_2 (check-start) |
| Sign-off of the ECO's configuration | SIGNOFF PASS with the frozen group judged | SIGNOFF PASS, 31 groups, frozen 7 of 7 with the 12 new clock sinks excepted | release_1_2 |
| Logic | the layout proved against the new RTL and its synthesis | equiv and rtl passed; the testbench passed on the RTL and, in gatesim, on the ECO's netlist | release_1_2 |
| Setup at the slow corner, with the aging derate | at least +0.15 ns | +0.288 ns | release_1_2 |
| Hold at both corners | above 0 | +0.060 ns (fast), +0.112 ns (slow) | release_1_2 |
| Clock-pin slew at the typical corner | at most 150 ps | 147 ps | release_1_2 |
| Cells added and removed | about 300 | 347 added (with 32 fanout buffers), and 7 antenna diodes; none removed | release_1_2 (frozen) |
| Base cells moved or resized | none | none; 809 nets rerouted | release_1_2 (frozen) |
| Drain of a full frame | unchanged | 1,073 cycles | release_1_2 (bench) |
| Own checks | all pass | all pass | release_1_2 |

The block is one flat level, so its own timing is the flat timing. The figures of release 1.0 are in runs/release_1_0.rst, runs/release_1_1.rst sets them beside those of release 1.1, and runs/release_1_2.rst sets release 1.1's beside those of release 1.2.

## Status

Closed:

- The specification, the interface description and the review record, with every review finding fixed and covered by a test or a run, or listed below. R11-1 to R11-8 cover the macro clock leaves.
- The RTL, frozen at commit e660929 with the outline. The cells grew by 1.41 from the frozen netlist to the routed design against the planned 1.25, half of it through the mux-D scan flops, so the routed design fills 56.1% of the core against 52%, within the utilization check's 5 points.
- The reference model, the testbench (twelve runs on the RTL, the synthesized and the final netlist), coverage and mutants.
- Release 1.2, run release_1_2: from a clean checkout of commit 0250160, release 1.1's flow to its routed database, the start check against release 1.1's digests, the counter clear ECO to GDS, the sign-off command with the ECO's configuration and the locked limits applying (SIGNOFF PASS, 31 groups passed, with frozen, the ECO's goals and the record), every own check, and `signoff run --release` on the same layout (SIGNOFF PASS, nothing open), with its hand-off views (doc/integration.rst) and the picture above.
- Release 1.1, run release_1_1: the flow from a clean checkout of commit dc6306b to GDS, the sign-off command with the locked limits applying (SIGNOFF PASS, 30 groups passed, with the outline goal and the record), every own check, and `signoff run --release` on the same layout (SIGNOFF PASS, nothing open), with its hand-off views (doc/integration.rst). The setup aim of +0.15 ns is met at +0.288 ns.
- Release 1.0, run release_1_0, from commit d05ed7c, in the same way.
- Macro clocking: each macro clock pin has a leaf buffer of its own in its pin channel, fed from a register tap of its rib below the tap's delay cells, and the tree stage stops with the pin's name where none fits. The leaf balancing sees these leaves. The specification derives the macro clock arrival from the read, write and hold paths at both corners (Clock tree and power grid, Macro clocks).
- The repair on the routed database estimates the wire of each net that it adds or changes. Replayed on release 1.0's routed database, its first pass read +0.086 ns and the same path +0.084 ns once routed and extracted, where it had read -0.016 and -0.199 ns (runs/eco_wire_estimates.rst). The slew pass repairs hold again and buffers a driver that misses its own slew limit.
- The clock-trunk check of `make signoff` judges the whole trunk rule of the specification on every run (segments, spacing, cut placement, no landing or patch in series, current against the 15-year limit), and each part fails on a bad input of its own in tests/cases/.
- The Liberty views carry the supply pins as pg_pin groups, with related power and ground pins on every signal pin.

- The counter clear of release 1.2: the specification and interface description with every outcome where a clear meets a count, a snapshot, a configuration write or a reset, reviewed (R12-1 to R12-13); the RTL, testbench and reference model changes as patches in eco/; the ECO stages on release 1.1's database with the start check; run clear_1 and the release run release_1_2.

Open:

- In release 1.2 (runs clear_1 and release_1_2) the ECO moved loads of a few base nets that had six or more onto new buffers (the lane pulse nets, a fabric reset net, `u_regs.snapshot_wait`, `u_regs.held_load`, two bits of `u_regs.write_index`), so that no base net goes over the fanout limit with the new loads and routing's antenna diodes. The equivalence check proves the logic, and timing passed, but these base loads see one buffer more.
- flow/clear_finish.tcl, flow/clear_repair.tcl and the ECO's Makefile rules repeat the openings and reports of release 1.1's finish, repair and routing scripts, which stay as they are because release 1.1's flow is frozen.

- The worst setup classes (merge select and decoder) stop at +0.288 ns because the repair on the routed database aims at +0.25 ns and leaves a path above that alone.
- The leaf balancing at global routing runs after that stage's hold repair, so the delay cells that it puts ahead of early macro leaves leave hold at those macros' inputs short (-0.109 ns at the bank 3.x inputs at global routing) until the repair on the routed database, which added 192 hold buffers against 85 in release 1.0 (runs/release_44aeed1.rst, the same layout as release 1.1).
- The clock-trunk check takes its load pins at the typical corner and its wire at the nominal extraction, as the one-off measurement did. With the 1.32 V pins and the slow corner's 1.12 capacitance, the worst cut of release 1.0's layout would read 0.074 mA (44% of its limit) against 0.0665 mA. OpenSTA does not check the names of the Liberty views' related supply pins.
- The clock-pin slew at the typical corner is 147 ps against sign-off's 150 ps in releases 1.1 and 1.2 (139 ps in release 1.0), at `u_out_queue.launch_address[2]`, which leaves little margin for a later layout change.
- `make test-own-checks` fails in `test-check-clock-slew` on the layouts of releases 1.1 and 1.2: its bad input weakens the clock buffer with the most flops, which then drives its eight flops at 0.154 ns, so the clock slew check passes it (0.171 ns worst). The check fails as it should on a second bad input, `test-check-clock-slew-trunk`, which weakens the driver of the longest clock net (runs/release_1_1.rst).
- About 48,800 cells are synthesized against the planned 32,000, because the design needs about 13,100 flops, nearly half of them in the histograms, lane FIFOs, stored positions and head FIFOs.
- A run of long codes bunched at the end of a full frame can add up to about 70 cycles to the drain, because the queue takes one word a cycle.
- One of 30 drawn mutants survives. It removes the reset of frame control's code snapshot, which is loaded with every strobe before the lanes read it, so no port shows it (doc/verification.rst).
- The Liberty views take each input with an ideal edge at the pin, so they read an input's setup up to 0.03 ns smaller than the block's own timing with an `sg13g2_buf_4` driver at the slow corner, and each output has one clock-to-output arc.
- runs/measure/trunk_geometry.py repeats the clock-trunk check's wire walk. The script is kept because it made the figures of runs/trunk_via_stacks.rst. The slew pass's driver and load buffering in flow/eco_slew.tcl repeat a few lines, kept as they built release 1.1.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: self-test of the reference model and of its patched copy, directed cases regenerated unchanged, sign-off of lock, design, testbench, coverage and mutants on the patched RTL and testbench, and release 1.1's flow to placement with the early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, scan, power grid and placement under build/gienah_efc/ |
| `make finish` | the clock tree, repair, global and detailed routing, the repair on the routed database and fill |
| `make clear` | the counter clear ECO on release 1.1's final database: the start check against runs/release_1_1_start.json, synthesis of the patched RTL, the patch, routing of the changed nets, repair of the ECO's own nets where they miss, fill and the final database under build/gienah_efc_eco/ |
| `make signoff` | every stage from a clean checkout to the ECO's GDS, then the sign-off command with the ECO's configuration and the project's own checks on the ECO's layout (scan shift, four-state reset state, clock slew, insertion delay and skew, utilization, clock-trunk rule, TopMetal2, aging derate) |
| `make test-own-checks` | each own check on a bad input, where it must fail |
| `make views` | the hand-off views of the ECO's final database under build/gienah_efc_eco/views/: GDS, LEF, netlists, SPEF and Liberty at both corners, SDC and timing reports of both modes, clock-trunk report, scan chains and a manifest (`RUN=name` names the run in it) |

The project needs these tools on the machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, GNU patch and Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs pytest, and make and patch where they are missing, and checks that the others are present.

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: ports and registers, with the outcome wherever requests meet.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- doc/integration.rst: notes for the chip's top level.
- doc/verification.rst: the testbench runs, the mutant result and the known weak points.
- runs/: the table of runs and a record of each run that decided something.
