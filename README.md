# Gienah-EFC

Gienah-EFC is the event formatter and compressor of a lightning imager's processing ASIC. It takes 40-bit events from four quadrant event detectors, stores each lane's frame in SRAM with SEC-DED protection, merges the four lanes of a finished frame into raster order, drops the weakest events when the frame would not fit the output queue, codes the rest in exponential-Golomb and Rice codes, and hands framed 32-bit words with a header, time code and CRC-16 to the downlink. It is one flat block, `gienah_efc`, in IHP SG13G2, with ten SRAM macros, closed at 140 MHz for a 15-year life with aging derates.

Release 2.1 is commit 24a3ae4, made by run release_2_1 (runs/release_2_1.rst): `make signoff` from a clean checkout with the lock applying gave SIGNOFF PASS with every own check passing, and `signoff run --release` passed with nothing open. It has release 2.0's ports, registers and outline. Its RTL is release 2.0's with one mend, listed in the specification under RTL freeze: a lane takes a new arming of an injection in the cycle in which the core loads the injection fields, so an `INJECT` write that arms a lane again while its injection is armed gives exactly one injection, with its own lane and bits. It is laid out afresh from synthesis by release 2.0's flow, with new spare cells, rather than as a metal-only change on release 2.0's routed database, so every mask changes. The flow differs from release 2.0's only in the repair on the routed database, whose setup pass now removes no buffer.

Release 2.0 is commit 8aeb924, made by run release_2_0 (runs/release_2_0.rst). It was a base-layer respin with release 1.2's function and four mends of corner cases, laid out afresh with 1,402 spare cells in clusters over the standard-cell area, a hold stage after the clock leaf balancing, and clock leaves of at most 7 sinks on one side of every macro. Release 1.2 is commit 0250160, made by run release_1_2 (runs/release_1_2.rst). It added a clear of the core status counters (register `CLEAR` at 0x018, `ID` 0xEFC00002) as an ECO on the routed database of release 1.1. Release 1.1 is commit dc6306b (run release_1_1), which gave every macro clock pin a clock leaf of its own, and release 1.0 is commit d05ed7c (run release_1_0). The RTL was frozen at commit e660929, and with it the outline: a core of 1,638.72 by 2,290.68 um in a die of 1,668.48 by 2,313.36 um (3.860 mm2).

To rebuild a release, clone the repository into a new folder beside the locked limits, check out the release's commit and run `make signoff` there with an empty build folder. Release 2.1 takes about 2 h at 8 threads on this machine. Release 1.2's commit rebuilds release 1.1's database first, checks it against release 1.1's digests and then makes the ECO. The scripts, patches and sign-off configuration of release 1.2's counter clear ECO (eco/, flow/clear_*, scripts/check_start.py, runs/release_1_1_start.json, tests/cases/clear_guards.tcl, signoff/gienah_efc_eco.toml with signoff/gienah_efc.common.toml) are kept in the tree as they were, but neither this tree's Makefile nor CI runs them: they run at commit 0250160. The older releases were not rebuilt for release 2.1. The sign-off command's lock group fails on the commits of releases 1.0 to 1.2 beside the current lock, because the lock no longer holds their RTL and testbench.

![Routed layout of run release_2_1](runs/gienah_efc_routed.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, every own check passing | SIGNOFF PASS, 30 groups, every own check passing; `signoff run --release` passed with nothing open | release_2_1 |
| Setup at 140 MHz, slow corner, 1.10 late cell derate | slack at least 0; +0.15 ns aimed for since release 2.0 | +0.267 ns, `lane1_data[30]` to its port register | release_2_1 (sign-off slack) |
| Setup in mode shift, slow corner | slack at least 0 | +3.462 ns | release_2_1 (sign-off slack) |
| Hold and removal at every corner, both modes | slack at least 0 | +0.060 ns worst, fast corner, from `bucket_read_address[21]` to the scan input of `u_bucket_store.capture[210]`; +0.120 ns at the slow corner | release_2_1 (sign-off slack) |
| Full-frame drain | at most 1,099 cycles | 1,073 cycles | release_2_1 (sign-off bench) |
| Outline | die at most 3,860,000 um2, fixed at RTL freeze | 3,859,794 um2 (1,668.48 by 2,313.36 um) | release_2_1 (sign-off goals) |
| Cells | about 32,000 planned, ceiling 64,000 | 49,909 synthesized, 55,724 placed with the tree, hold, repair and 1,403 spare cells (fill aside) | release_2_1 |
| Utilization of the core | 52% planned at a cell growth of 1.25, within 5 points | 56.9% routed | release_2_1 (check-utilization) |
| Spares | about 2% of the placed cells, a leaf with room for every spare flop | 1,403 cells (2.5%) in 78 clusters, 74 flops each with a leaf of its domain within 100 um, 50 of them with an ungated one | release_2_1 (check-spares) |
| Macro clock pins | a leaf of their own within 50 um, within 0.6 ns of the latest sink | 12 leaves; 1.756 to 1.954 ns against the latest `clk_core` sink at 2.231 ns (slow) | release_2_1 (check-clock-latency) |
| Data slew | at most 0.8 ns, and the macros' own pin limits | met at every corner in both modes; worst macro data pin 0.521 ns against its 0.595 ns (slow) | release_2_1 (sign-off electrical) |
| Clock slew at every tree pin, both corners and modes | at most 0.4 ns | 0.306 ns worst, slow corner, at a `clk_core` junction buffer | release_2_1 (check-clock-slew) |
| Clock-pin slew at the typical corner | at most 150 ps in sign-off, 140 ps aimed for | 99.9 ps | release_2_1 (sign-off clocks, goals) |
| Insertion delay per domain | at most 3.0 ns | 2.231, 1.178 and 1.180 ns (core, fabric, downlink), slow corner | release_2_1 (check-clock-latency) |
| Skew per domain, macro pins counted | at most 0.6 ns | 0.474, 0.102 and 0.352 ns, slow corner | release_2_1 (check-clock-latency) |
| Clock trunk, the whole rule | 0.40 um segments on Metal4 or Metal5, 0.42 um spacing, cuts inside a segment or on the next cut, nothing in series, at most 0.171 mA a cut | no exception, worst cut 0.0639 mA | release_2_1 (check-clock-trunks) |
| Nothing on TopMetal2, TM2.bR spacing | none | no shape on TopMetal2 | release_2_1 (check-top-metal2) |
| Aging derate in every mode's constraints | 1.10 and 0.95 on cells, 5% on nets | held in func and shift | release_2_1 (check-derate) |
| Static IR drop per rail | at most 2% | 0.407% worst (VSS), at 34.31 mW from the workload run | release_2_1 (sign-off ir, power) |
| Routing and antennas | no open, short, marker or antenna | none | release_2_1 (sign-off routing, antenna) |
| LVS | clean, with the SRAM macros as the kit's black boxes | clean | release_2_1 (sign-off lvs) |
| DRC | clean | clean, with the kit's extra rules and the SRAM macros as the kit's black boxes; density was not checked | release_2_1 (sign-off drc) |
| Testbench on RTL, synthesized and final netlists | every run passes | 12 of 12 on the RTL, and 24 of 24 gate-level runs | release_2_1 (sign-off bench, gatesim) |
| Coverage | 90% of lines and of branches | 99.2% and 98.2% | release_2_1 (sign-off coverage) |
| Mutants | 26 of 30 drawn, 14 of 20 in control | 30 of 30 and 20 of 20 (sign-off's draw); 30 of 30 and 20 of 20 with `--seed 2` | release_2_1 (sign-off mutants); the second draw on the same RTL and testbench at commit 3a4bf46 |
| Liberty views against the block's own timing | interface setup, hold and clock-to-output | within 0.026 ns at slow and 0.007 ns at fast, with the derates | release_2_1 (scripts/liberty_compare.tcl) |

The block is one flat level, so its own timing is the flat timing. Every figure above comes from the layout and checkout of commit 24a3ae4. runs/release_2_1.rst sets them beside those of release 2.0, and the records of the earlier releases are in runs/release_1_0.rst, runs/release_1_1.rst, runs/release_1_2.rst and runs/release_2_0.rst.

## Status

Closed:

- The specification, the interface description and the review record, with every review finding fixed and covered by a test or a run, or listed below. R20-1 to R20-11 cover release 2.0's spares, leaves and hold stage.
- The RTL, frozen at commit e660929 with the outline, and changed since by release 1.2's counter clear, release 2.0's four mends and release 2.1's mend of the injection arming, each listed with its reason in the specification under RTL freeze. Each mend has a check in the testbench that fails on the RTL before it and passes after it (doc/verification.rst). Release 2.1's check sweeps an `INJECT` write that arms lane 0 again over 29 `clk_core` offsets of a burst on that lane, and on release 2.0's RTL it saw two injections at one offset.
- The reference model, the testbench (twelve runs on the RTL, the synthesized and the final netlist), coverage and mutants: sign-off's draw catches 30 of 30 and 20 of 20, and a second draw (`--seed 2`) 30 of 30 and 20 of 20.
- Release 2.1 (run release_2_1, commit 24a3ae4), made by `make signoff` from a clean checkout with SIGNOFF PASS, every own check passing, `signoff run --release` passed with nothing open, its hand-off views (`make views RUN=release_2_1`) and runs/signoff.csv recorded from its layout. tb/pending is empty.
- The setup aim of +0.15 ns, missed by releases 2.0 (+0.136 ns) and by run full_2_0 (+0.144 ns), is met by release 2.1 (+0.267 ns). No change was aimed at it: the layout differs from release 2.0's by the mend and by the routed repair's setup pass, and the worst path is now an event lane input.
- Releases 2.0 (run release_2_0, commit 8aeb924), 1.2 (run release_1_2, commit 0250160), 1.1 (run release_1_1, commit dc6306b) and 1.0 (run release_1_0, commit d05ed7c), each made the same way in its time.
- The flow of release 2.0, kept for release 2.1: spare insertion after the scan stitching (flow/spares.tcl), the hold stage after the leaf balancing (flow/hold.tcl), leaves of at most 7 sinks kept on one side of every macro with a second fanout split after the split at macros, the spare check with its bad inputs (scripts/check_spares.tcl), a sign-off goal of 140 ps for the typical clock-pin slew, and a drive of 4 for every buffer that the slew pass's repair adds on the routed database (runs/release_2_0.rst). Release 2.1's routed repair runs its setup pass without buffer removal, because removing a buffer there stopped the stage with GRT-0703 (runs/release_2_1.rst).
- Macro clocking, the repair on the routed database with its wire estimates, the clock-trunk check of the whole trunk rule, and the Liberty views with their supply pins, as in release 1.1.

Open:

- Release 2.1 was laid out afresh, not as a metal-only change on release 2.0's routed database, so its spare cells were not used and every mask changes.
- The layout of release 2.1 was built in two steps of one clean clone: the first build at commit 53b8fce stopped in the routed repair on GRT-0703, and after the mend make rebuilt the routed repair onward by content hash. No uninterrupted run from an empty build folder was made at commit 24a3ae4 (runs/release_2_1.rst). Release 2.0 was built the same way.
- The routed repair still adds hold buffers (168 in release 2.1, after 133 at global routing and 143 in the hold stage), because its setup pass moves hold below its 0.06 ns margin.
- Only about one clock leaf in ten is ungated, so 24 of the 74 spare flops have no ungated leaf within the tree's stray distance of 100 um and can serve only a register that follows a nearby gate's enable, unless a longer clock wire is timed (review finding R20-7). The spare check reports the nearest ungated leaf of every flop.
- Spares are 2.5% of the placed cells against about 2% planned, because the grid covers every square with a fifth of its area in cell rows, and ten clusters lie where too few registers are for a flop and hold gates only. Cells in the gaps between lane pairs and at the ends of the output queue's channel lie up to about 190 um from a cluster (R20-9). The routed utilization of 56.9% leaves 0.1 points under the check's 57%.
- The typical clock-pin slew rose from 83.6 ps in release 2.0 to 99.9 ps, and the `clk_core` skew from 0.382 to 0.474 ns, with the flow's tree settings unchanged. Both are inside their limits.
- `make test-own-checks` fails in `test-check-clock-slew` on release 2.1's layout, as on those of releases 1.1 to 2.0: its bad input weakens the clock buffer with the most flops, which then still drives them at 0.155 ns, so the clock slew check passes it. The check fails as it should on a second bad input, `test-check-clock-slew-trunk`, which weakens the driver of the longest clock net.
- The testbench's lane drivers and downlink monitor decide a transfer at the falling clock edge, so a reset between the falling and the rising edge could let them count a transfer that the design never took. Unsolicited ERROR responses are checked only in some runs. The re-arming check accepts any event of the burst for the new arming, because the interface gives no latency from a transfer to its bucket write. These and the other weak points are listed in doc/verification.rst.
- The clock-trunk check takes its load pins at the typical corner and its wire at the nominal extraction, as the one-off measurement did. With the 1.32 V pins and the slow corner's 1.12 capacitance, the worst cut of release 1.0's layout would read 0.074 mA (44% of its limit) against 0.0665 mA. OpenSTA does not check the names of the Liberty views' related supply pins.
- About 49,900 cells are synthesized against the planned 32,000, because the design needs about 13,200 flops, nearly half of them in the histograms, lane FIFOs, stored positions and head FIFOs.
- A run of long codes bunched at the end of a full frame can add up to about 70 cycles to the drain, because the queue takes one word a cycle.
- The Liberty views take each input with an ideal edge at the pin, so they read an input's setup up to 0.03 ns smaller than the block's own timing with an `sg13g2_buf_4` driver at the slow corner, and each output has one clock-to-output arc.
- runs/measure/trunk_geometry.py repeats the clock-trunk check's wire walk. The script is kept because it made the figures of runs/trunk_via_stacks.rst. The slew pass's driver and load buffering in flow/eco_slew.tcl repeat a few lines. Release 1.2's ECO files repeat lines of the flow (flow/clear_finish.tcl of flow/finish.tcl, flow/clear_repair.tcl of flow/eco.tcl), because they are kept as they ran. The routed repair in flow/eco.tcl repeats the repair sequence of flow/layout_common.tcl with buffer removal left out, because that file is an input of every stage from the clock tree on and a change there would rebuild release 2.1's layout.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: self-test of the reference model, directed cases regenerated unchanged, sign-off of lock, design, testbench, coverage and mutants, and the flow to placement with the early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, scan, power grid, global placement with the scan stitching and the spare cells, and placement under build/gienah_efc/ |
| `make hold` | the clock tree, repair, global routing with the leaf balancing, and the hold stage on the balanced database |
| `make finish` | the stages above, then detailed routing, the repair on the routed database and fill |
| `make signoff` | every stage from a clean checkout to GDS (about 1 h 10 min at 8 threads), then the sign-off command and the project's own checks (scan shift, four-state reset state, clock slew, insertion delay and skew, utilization, clock-trunk rule, TopMetal2, aging derate, spare cells) |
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
