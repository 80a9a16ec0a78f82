# Gienah-EFC

Gienah-EFC is the event formatter and compressor of a lightning imager's processing ASIC. It takes 40-bit events from four quadrant event detectors, stores each lane's frame in SRAM with SEC-DED protection, merges the four lanes of a finished frame into raster order, drops the weakest events when the frame would not fit the output queue, codes the rest in exponential-Golomb and Rice codes, and hands framed 32-bit words with a header, time code and CRC-16 to the downlink. It is one flat block, `gienah_efc`, in IHP SG13G2, with ten SRAM macros, closed at 140 MHz for a 15-year life with aging derates.

Release 2.0 is in work and not made yet. It is a base-layer respin with exactly release 1.2's function: the RTL, testbench and reference model of release 1.2 with its patch folded in, laid out afresh from synthesis by release 1.1's flow, with about 1,400 spare cells in clusters over the standard-cell area so that later changes can be made in the metal layers alone. The same respin repairs hold after the clock leaf balancing in a stage of its own, builds every clock leaf with at most 7 sinks, and keeps each leaf buffer on the same side of every macro as its registers, which was the cause of the 147 ps clock-pin slew at the typical corner in releases 1.1 and 1.2 (runs/clock_leaf_sides.rst). Until release 2.0 is made, the table of targets below is release 1.2's. Run full_2_0 took release 2.0's flow to GDS and failed sign-off on one clock net over the fanout limit, which the tree stage now avoids, and the release run is still to come (runs/release_2_0_trial.rst).

| Target of release 2.0 | Aim | Run full_2_0 (flow of commit 5dbf544, not a release) |
|---|---|---|
| Sign-off | SIGNOFF PASS, every own check passing | SIGNOFF FAIL, 28 groups passed with DRC and LVS; failed electrical (one clock buffer driving 9 leaves, fixed in the flow since) and record (runs/signoff.csv still release 1.1's); every own check passed, the spare check among them |
| Setup, slow corner with the aging derate | +0.15 ns or more | +0.144 ns, one path whose last net runs round a macro |
| Hold, both corners and modes | above 0 | +0.060 ns (fast), +0.144 ns (slow) |
| Clock slew at every tree pin | at most 0.4 ns | 0.294 ns (slow) |
| Clock-pin slew, typical corner | at most 140 ps | 79.6 ps (147 ps in release 1.2) |
| Drain of a full frame | 1,073 cycles | 1,073 cycles |
| Spares | about 2% of the placed cells, a leaf with room for every spare flop, utilization inside its check | 1,397 cells (2.9%), 69 flops each with a leaf within 100 um, 56.7% against 57% |
| Hold cells | recorded against 85 (release 1.0) and 192 (release 1.1) in the routed repair | 203 in the routed repair, 179 in the new hold stage, 111 at global routing |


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

The block is one flat level, so its own timing is the flat timing. The figures of release 1.0 are in runs/release_1_0.rst, runs/release_1_1.rst sets them beside those of release 1.1, and runs/release_1_2.rst sets release 1.1's beside those of release 1.2 and gives the ECO's own targets.

## Status

Closed:

- The specification, the interface description and the review record, with every review finding fixed and covered by a test or a run, or listed below. R20-1 to R20-11 cover release 2.0's spares, leaves and hold stage.
- The RTL, frozen at commit e660929 with the outline, and changed since only by release 1.2's counter clear, which rtl/ now holds. tb/ and model/ hold release 1.2's testbench and reference model.
- The reference model, the testbench (twelve runs on the RTL, the synthesized and the final netlist), coverage and mutants: on the RTL of release 2.0 the sign-off groups lock, design, bench, coverage and mutants pass (drain 1,073 cycles, 29 of 30 and 20 of 20 mutants), as `make ci` runs them.
- Releases 1.2 (run release_1_2, commit 0250160), 1.1 (run release_1_1, commit dc6306b) and 1.0 (run release_1_0, commit d05ed7c), each made by `make signoff` from a clean checkout with SIGNOFF PASS, every own check passing, `signoff run --release` passing with nothing open, and its hand-off views.
- Macro clocking, the repair on the routed database with its wire estimates, the clock-trunk check of the whole trunk rule, and the Liberty views with their supply pins, as in release 1.1.
- The flow of release 2.0: spare insertion after the scan stitching (flow/spares.tcl), the hold stage after the leaf balancing (flow/hold.tcl, runs hold_stage and trial_2_0), leaves of at most 7 sinks kept on one side of every macro, which took the typical clock-pin slew from 147 to 79.6 ps (runs leaf_sides_tree and full_2_0), the spare check with its bad inputs (scripts/check_spares.tcl, make test-check-spares, seen to fail on each on the global-route database of run trial_2_0), and a sign-off goal of 140 ps for the typical clock-pin slew.

Open:

- Release 2.0 is not made. Its trial and full run are recorded in runs/release_2_0_trial.rst, and the release run (`make signoff` from a clean checkout with the lock applying, about 4 h 15 min), `make views`, the picture and `signoff run --release` are still to run. Until then no layout figure of release 2.0 is signed off.
- The tree stage's second fanout split after the split at macros was tried on the tree stage alone; no routed layout has it yet. tb/pending, the one list of open sign-off items, holds run full_2_0's electrical and record misses until a run passes them.
- Setup of run full_2_0 is +0.144 ns against the +0.15 ns aim at `u_bucket_store.read_select[0]` to `u_merge.transport_fixed[0]`, whose last net runs 1,029 um round a macro's end. The repair on the routed database estimates such nets straight over the macro and read that path at +0.251 ns.
- The hold stage closes the hold that the leaf balancing leaves at global routing, but the routed repair of run full_2_0 still added 203 hold buffers against 192 in release 1.1 and 85 in release 1.0, since its setup pass moves hold below its 0.06 ns margin at about 230 endpoints.
- Only about one clock leaf in ten is ungated, so some spare flops have no ungated leaf within the tree's stray distance of 100 um and can serve only a register that follows a nearby gate's enable, unless a longer clock wire is timed (review finding R20-7). In run trial_2_0, 16 of the 69 spare flops had none at global routing. The spare check reports the nearest ungated leaf of every flop.
- Spares are 1,397 cells, 2.9% of the placed cells in run trial_2_0, against about 2% planned, because the grid covers every square with a fifth of its area in cell rows, and ten of those clusters lie where too few registers are for a flop and hold gates only. Five cells in the gaps between lane pairs lie up to about 194 um from a cluster, and cells at the ends of the output queue's channel up to about 192 um (R20-9).
- The worst setup classes (merge select and decoder) stop at +0.288 ns in release 1.2 because the repair on the routed database aims at +0.25 ns and leaves a path above that alone.
- The clock-trunk check takes its load pins at the typical corner and its wire at the nominal extraction, as the one-off measurement did. With the 1.32 V pins and the slow corner's 1.12 capacitance, the worst cut of release 1.0's layout would read 0.074 mA (44% of its limit) against 0.0665 mA. OpenSTA does not check the names of the Liberty views' related supply pins.
- `make test-own-checks` fails in `test-check-clock-slew` on the layouts of releases 1.1 and 1.2: its bad input weakens the clock buffer with the most flops, which then drives its eight flops at 0.154 ns, so the clock slew check passes it (0.171 ns worst). The check fails as it should on a second bad input, `test-check-clock-slew-trunk`, which weakens the driver of the longest clock net (runs/release_1_1.rst).
- About 48,800 cells are synthesized against the planned 32,000, because the design needs about 13,100 flops, nearly half of them in the histograms, lane FIFOs, stored positions and head FIFOs.
- A run of long codes bunched at the end of a full frame can add up to about 70 cycles to the drain, because the queue takes one word a cycle.
- One of 30 drawn mutants survives. It removes the reset of frame control's code snapshot, which is loaded with every strobe before the lanes read it, so no port shows it (doc/verification.rst).
- The Liberty views take each input with an ideal edge at the pin, so they read an input's setup up to 0.03 ns smaller than the block's own timing with an `sg13g2_buf_4` driver at the slow corner, and each output has one clock-to-output arc.
- runs/measure/trunk_geometry.py repeats the clock-trunk check's wire walk. The script is kept because it made the figures of runs/trunk_via_stacks.rst. The slew pass's driver and load buffering in flow/eco_slew.tcl repeat a few lines.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: self-test of the reference model, directed cases regenerated unchanged, sign-off of lock, design, testbench, coverage and mutants, and the flow to placement with the early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, scan, power grid, global placement with the scan stitching and the spare cells, and placement under build/gienah_efc/ |
| `make hold` | the clock tree, repair, global routing with the leaf balancing, and the hold stage on the balanced database |
| `make finish` | the stages above, then detailed routing, the repair on the routed database and fill |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command and the project's own checks (scan shift, four-state reset state, clock slew, insertion delay and skew, utilization, clock-trunk rule, TopMetal2, aging derate, spare cells) |
| `make test-own-checks` | each own check on a bad input, where it must fail |
| `make views` | the hand-off views of the final database under build/gienah_efc/views/: GDS, LEF, netlists, SPEF and Liberty at both corners, SDC and timing reports of both modes, clock-trunk report, scan chains and a manifest (`RUN=name` names the run in it) |

The project needs these tools on the machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs pytest, and make where it is missing, and checks that the others are present.

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: ports and registers, with the outcome wherever requests meet.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- doc/integration.rst: notes for the chip's top level.
- doc/verification.rst: the testbench runs, the mutant result and the known weak points.
- runs/: the table of runs and a record of each run that decided something.
