# Gienah-EFC

Gienah-EFC is the event formatter and compressor of a lightning imager's processing ASIC. It takes 40-bit events from four quadrant event detectors, stores each lane's frame in SRAM with SEC-DED protection, merges the four lanes of a finished frame into raster order, drops the weakest events when the frame would not fit the output queue, codes the rest in exponential-Golomb and Rice codes, and hands framed 32-bit words with a header, time code and CRC-16 to the downlink. It is one flat block, `gienah_efc`, in IHP SG13G2, with ten SRAM macros, closed at 140 MHz for a 15-year life with aging derates.

Release 2.0 is commit 8aeb924, made by run release_2_0 (runs/release_2_0.rst): `make signoff` from a clean checkout with the lock applying gave SIGNOFF PASS with every own check passing, and `signoff run --release` passed with nothing open. It is a base-layer respin with release 1.2's ports, registers and outline. Its RTL is release 1.2's with four mends of corner cases, listed in the specification under RTL freeze: an IDLE or BUSY data phase held through a fabric reset now ends OKAY, a core register read just after a fabric reset ends OKAY, an armed injection keeps its lane and bits across later configuration copies, and with `LANE_GRACE` = 0 a lane two strobes behind closes both frames at one edge. It is laid out afresh from synthesis with 1,402 spare cells in clusters over the standard-cell area, so that later changes can be made in the metal layers alone, repairs hold after the clock leaf balancing in a stage of its own, and builds every clock leaf with at most 7 sinks on one side of every macro, which took the clock-pin slew at the typical corner from 147 ps to 83.6 ps.

Release 1.2 is commit 0250160, made by run release_1_2 (runs/release_1_2.rst). It added a clear of the core status counters (register `CLEAR` at 0x018, `ID` 0xEFC00002) as an ECO on the routed database of release 1.1. Release 1.1 is commit dc6306b (run release_1_1), which gave every macro clock pin a clock leaf of its own, and release 1.0 is commit d05ed7c (run release_1_0). The RTL was frozen at commit e660929, and with it the outline: a core of 1,638.72 by 2,290.68 um in a die of 1,668.48 by 2,313.36 um (3.860 mm2).

To rebuild a release, clone the repository into a new folder beside the locked limits, check out the release's commit and run `make signoff` there with an empty build folder. Release 2.0 takes about 2 h 10 min at 8 threads on this machine. Release 1.2's commit rebuilds release 1.1's database first, checks it against release 1.1's digests and then makes the ECO. The scripts, patches and sign-off configuration of release 1.2's counter clear ECO (eco/, flow/clear_*, scripts/check_start.py, runs/release_1_1_start.json, tests/cases/clear_guards.tcl, signoff/gienah_efc_eco.toml with signoff/gienah_efc.common.toml) are kept in the tree as they were, but neither this tree's Makefile nor CI runs them: they run at commit 0250160. The older releases were not rebuilt for release 2.0, and the sign-off command's lock group fails on their commits beside the current lock, because the lock no longer holds their RTL and testbench.

![Routed layout of run release_2_0](runs/gienah_efc_routed.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, every own check passing | SIGNOFF PASS, 30 groups, every own check passing; `signoff run --release` passed with nothing open | release_2_0 |
| Setup at 140 MHz, slow corner, 1.10 late cell derate | slack at least 0; +0.15 ns aimed for | +0.136 ns, `u_bucket_store.read_select[1]` to `u_merge.transport_drop[1]` (the aim is missed) | release_2_0 (sign-off slack) |
| Setup in mode shift, slow corner | slack at least 0 | +3.166 ns | release_2_0 (sign-off slack) |
| Hold and removal at every corner, both modes | slack at least 0 | +0.059 ns worst, fast corner, from `lane0_data[22]` to its port register; +0.167 ns at the slow corner | release_2_0 (sign-off slack) |
| Full-frame drain | at most 1,099 cycles | 1,073 cycles | release_2_0 (sign-off bench) |
| Outline | die at most 3,860,000 um2, fixed at RTL freeze | 3,859,794 um2 (1,668.48 by 2,313.36 um) | release_2_0 (sign-off goals) |
| Cells | about 32,000 planned, ceiling 64,000 | 49,161 synthesized, 55,097 placed with the tree, hold, repair and 1,402 spare cells (fill aside) | release_2_0 |
| Utilization of the core | 52% planned at a cell growth of 1.25, within 5 points | 56.8% routed | release_2_0 (check-utilization) |
| Spares | about 2% of the placed cells, a leaf with room for every spare flop | 1,402 cells (2.5%) in 78 clusters, 73 flops each with a leaf of its domain within 100 um, 55 of them with an ungated one | release_2_0 (check-spares) |
| Macro clock pins | a leaf of their own within 50 um, within 0.6 ns of the latest sink | 12 leaves; 1.823 to 1.934 ns against the latest `clk_core` sink at 2.140 ns (slow) | release_2_0 (check-clock-latency) |
| Data slew | at most 0.8 ns, and the macros' own pin limits | met at every corner in both modes; worst macro data pin 0.541 ns against its 0.595 ns (slow) | release_2_0 (sign-off electrical) |
| Clock slew at every tree pin, both corners and modes | at most 0.4 ns | 0.301 ns worst, slow corner, at a `clk_core` junction buffer | release_2_0 (check-clock-slew) |
| Clock-pin slew at the typical corner | at most 150 ps in sign-off, 140 ps aimed for | 83.6 ps | release_2_0 (sign-off clocks, goals) |
| Insertion delay per domain | at most 3.0 ns | 2.140, 1.180 and 1.116 ns (core, fabric, downlink), slow corner | release_2_0 (check-clock-latency) |
| Skew per domain, macro pins counted | at most 0.6 ns | 0.382, 0.126 and 0.316 ns, slow corner | release_2_0 (check-clock-latency) |
| Clock trunk, the whole rule | 0.40 um segments on Metal4 or Metal5, 0.42 um spacing, cuts inside a segment or on the next cut, nothing in series, at most 0.171 mA a cut | no exception, worst cut 0.0625 mA | release_2_0 (check-clock-trunks) |
| Nothing on TopMetal2, TM2.bR spacing | none | no shape on TopMetal2 | release_2_0 (check-top-metal2) |
| Aging derate in every mode's constraints | 1.10 and 0.95 on cells, 5% on nets | held in func and shift | release_2_0 (check-derate) |
| Static IR drop per rail | at most 2% | 0.355% worst (VSS), at 34.73 mW from the workload run | release_2_0 (sign-off ir, power) |
| Routing and antennas | no open, short, marker or antenna | none | release_2_0 (sign-off routing, antenna) |
| LVS | clean, with the SRAM macros as the kit's black boxes | clean | release_2_0 (sign-off lvs) |
| DRC | clean | clean, with the kit's extra rules and the SRAM macros as the kit's black boxes; density was not checked | release_2_0 (sign-off drc) |
| Testbench on RTL, synthesized and final netlists | every run passes | 12 of 12 on the RTL, and 24 of 24 gate-level runs | release_2_0 (sign-off bench, gatesim) |
| Coverage | 90% of lines and of branches | 99.2% and 98.2% | release_2_0 (sign-off coverage) |
| Mutants | 26 of 30 drawn, 14 of 20 in control | 29 of 30 and 20 of 20 (sign-off's draw); 30 of 30 and 20 of 20 with `--seed 2` | release_2_0 (sign-off mutants); the second draw on the same RTL and testbench at commit cad95c0 |
| Liberty views against the block's own timing | interface setup, hold and clock-to-output | within 0.029 ns at slow and 0.009 ns at fast, with the derates | release_2_0 (scripts/liberty_compare.tcl) |

The block is one flat level, so its own timing is the flat timing. Every figure above comes from the layout and checkout of commit 8aeb924. runs/release_2_0.rst sets them beside those of release 1.2, and the records of releases 1.0 to 1.2 are in runs/release_1_0.rst, runs/release_1_1.rst and runs/release_1_2.rst.

## Status

Closed:

- The specification, the interface description and the review record, with every review finding fixed and covered by a test or a run, or listed below. R20-1 to R20-11 cover release 2.0's spares, leaves and hold stage.
- The RTL, frozen at commit e660929 with the outline, and changed since by release 1.2's counter clear and release 2.0's four mends, each listed with its reason in the specification under RTL freeze. Each mend has a check in the testbench that fails on release 1.2's RTL and passes on release 2.0's (doc/verification.rst).
- The reference model, the testbench (twelve runs on the RTL, the synthesized and the final netlist), coverage and mutants: sign-off's draw catches 29 of 30 and 20 of 20, and a second draw (`--seed 2`) 30 of 30 and 20 of 20, after checks were added for the survivors that the second draw left on release 1.2's RTL (24 of 30 and 19 of 20) and on release 2.0's first RTL (one in control logic).
- Release 2.0 (run release_2_0, commit 8aeb924), made by `make signoff` from a clean checkout with SIGNOFF PASS, every own check passing, `signoff run --release` passing with nothing open, its hand-off views (`make views RUN=release_2_0`) and runs/signoff.csv recorded from its layout. tb/pending is empty.
- Releases 1.2 (run release_1_2, commit 0250160), 1.1 (run release_1_1, commit dc6306b) and 1.0 (run release_1_0, commit d05ed7c), each made the same way in its time.
- The flow of release 2.0: spare insertion after the scan stitching (flow/spares.tcl), the hold stage after the leaf balancing (flow/hold.tcl), leaves of at most 7 sinks kept on one side of every macro with a second fanout split after the split at macros, the spare check with its bad inputs (scripts/check_spares.tcl), a sign-off goal of 140 ps for the typical clock-pin slew, and a drive of 4 for every buffer that the slew pass's repair adds on the routed database (runs/release_2_0.rst).
- Macro clocking, the repair on the routed database with its wire estimates, the clock-trunk check of the whole trunk rule, and the Liberty views with their supply pins, as in release 1.1.

Open:

- Setup is +0.136 ns against the +0.15 ns aim of release 2.0 (sign-off's limit is 0), at `u_bucket_store.read_select[1]` to `u_merge.transport_drop[1]`. Run full_2_0 missed the aim on the same class of path (+0.144 ns), whose last net ran round a macro's end while the repair on the routed database estimated it straight over the macro. The worst classes stop near the repair's own aim of +0.25 ns in the estimate.
- The routed repair still adds hold buffers (149 in release 2.0, after 82 at global routing and 114 in the hold stage), because its setup pass moves hold below its 0.06 ns margin.
- Only about one clock leaf in ten is ungated, so 18 of the 73 spare flops have no ungated leaf within the tree's stray distance of 100 um and can serve only a register that follows a nearby gate's enable, unless a longer clock wire is timed (review finding R20-7). The spare check reports the nearest ungated leaf of every flop.
- Spares are 2.5% of the placed cells against about 2% planned, because the grid covers every square with a fifth of its area in cell rows, and ten clusters lie where too few registers are for a flop and hold gates only. Cells in the gaps between lane pairs and at the ends of the output queue's channel lie up to about 190 um from a cluster (R20-9). The routed utilization of 56.8% leaves 0.2 points under the check's 57%.
- `make test-own-checks` fails in `test-check-clock-slew` on release 2.0's layout, as on those of releases 1.1 and 1.2: its bad input weakens the clock buffer with the most flops, which then still drives them at 0.155 ns, so the clock slew check passes it. The check fails as it should on a second bad input, `test-check-clock-slew-trunk`, which weakens the driver of the longest clock net.
- The layout of release 2.0 was built in two steps of one clean clone: the first build at commit 1642e72 failed sign-off's electrical group on two bucket macro data pins, and after the mend make rebuilt the slew pass onward by content hash. No uninterrupted run from an empty build folder was made at commit 8aeb924 (runs/release_2_0.rst).
- The testbench's lane drivers and downlink monitor decide a transfer at the falling clock edge, so a reset between the falling and the rising edge could let them count a transfer that the design never took. Unsolicited ERROR responses are checked only in some runs. These and the other weak points are listed in doc/verification.rst.
- One of 30 mutants of sign-off's draw survives. It removes the reset of frame control's code snapshot, which is loaded with every strobe before the lanes read it, so no port shows it (doc/verification.rst).
- The clock-trunk check takes its load pins at the typical corner and its wire at the nominal extraction, as the one-off measurement did. With the 1.32 V pins and the slow corner's 1.12 capacitance, the worst cut of release 1.0's layout would read 0.074 mA (44% of its limit) against 0.0665 mA. OpenSTA does not check the names of the Liberty views' related supply pins.
- About 49,200 cells are synthesized against the planned 32,000, because the design needs about 13,200 flops, nearly half of them in the histograms, lane FIFOs, stored positions and head FIFOs.
- A run of long codes bunched at the end of a full frame can add up to about 70 cycles to the drain, because the queue takes one word a cycle.
- The Liberty views take each input with an ideal edge at the pin, so they read an input's setup up to 0.03 ns smaller than the block's own timing with an `sg13g2_buf_4` driver at the slow corner, and each output has one clock-to-output arc.
- runs/measure/trunk_geometry.py repeats the clock-trunk check's wire walk. The script is kept because it made the figures of runs/trunk_via_stacks.rst. The slew pass's driver and load buffering in flow/eco_slew.tcl repeat a few lines. Release 1.2's ECO files repeat lines of the flow (flow/clear_finish.tcl of flow/finish.tcl, flow/clear_repair.tcl of flow/eco.tcl), because they are kept as they ran.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: self-test of the reference model, directed cases regenerated unchanged, sign-off of lock, design, testbench, coverage and mutants, and the flow to placement with the early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, scan, power grid, global placement with the scan stitching and the spare cells, and placement under build/gienah_efc/ |
| `make hold` | the clock tree, repair, global routing with the leaf balancing, and the hold stage on the balanced database |
| `make finish` | the stages above, then detailed routing, the repair on the routed database and fill |
| `make signoff` | every stage from a clean checkout to GDS (about 1 h 20 min at 8 threads), then the sign-off command and the project's own checks (scan shift, four-state reset state, clock slew, insertion delay and skew, utilization, clock-trunk rule, TopMetal2, aging derate, spare cells) |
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
