Gienah-EFC design review record
===============================

The plan was reviewed before any design work by readers who took concrete cases through it step by step and reported only the faults that they could show with a failing case. The table keeps each finding, the fix now in the specification, and the test or run that covers it. Findings DR1 to DR15 come from the first review of the plan. RC1 to RC5 come from a second review of the plan. EFC1 was found while the specification was written. RV1 to RV16 come from a review of the specification itself, made after the specification had settled the points that the plan left open. LR1 to LR5 come from a reading of the signed-off layout's records, documents, flow and constraints, with nothing run. R11-1 to R11-5 come from a reading of the plan for release 1.1 (a leaf of its own for each macro clock pin) against the requirements, the released layout's records and the flow. R11-6 onwards come from a review of the changed specification by readers who took the macro clocking through concrete cases on release 1.0's final layout and on a trial of the new clock tree at global routing. R12-1 to R12-6 come from a reading of the plan for release 1.2 (a counter clear, laid out as an ECO on release 1.1's routed database) against the requirements, the register file, the flow and the sign-off configuration. R12-7 onwards come from a review of the changed specification by readers with no part in it, who took the clear's outcomes, scan shift, the clock gates and the frozen check through concrete cases, in simulations of their own and on the ECO's first trial databases. R20-1 to R20-5 come from a reading of the plan for release 2.0 (a base-layer respin with spare cells) against the requirements, the flow and the released layout's records. R20-6 onwards come from a review of the changed specification by a reader with no part in it, who took the spares, the leaves and the hold stage through concrete cases on a trial placement with the spares and on release 1.1's routed layout.

Test names refer to the runs of the top-level testbench (``+test=NAME``) and to the directed cases of tests/cases/cases.hex, which the ``cases`` run executes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR1
     - high
     - A configuration write during drain n was applied at drain n+1 while the packer still held frame n's last events, and frame n+1's first reads overtook frame n's last heads, giving a negative row difference.
     - A start-of-frame token carries the frame's number, time code and code parameters down the path. The drain of frame n+1 starts only after the last event of frame n has left the merge selection.
     - Case of two frames back to back (row 1,000 then row 0) with a configuration write between them; bench run ``frames``.
   * - DR2
     - high
     - The throttle budgeted events while the queue limit is in bits, so a busy frame was cut in raster order by the truncation guard.
     - Each bin holds the summed length bound of its events, and the threshold is chosen in bits.
     - Spread and compact frame cases; bench run ``throttle``.
   * - DR3
     - high
     - Lanes aligned by counting markers fell a frame behind for good after a reset between markers or a lost or extra marker.
     - Frames are numbered by the strobe, early markers are dropped, late frames are closed by force, and lanes wait for the first strobe after a core reset.
     - Lost, extra and late marker cases; bench run ``markers``.
   * - DR4
     - high
     - Time codes paired with frames by order of arrival were wrong after a missing or doubled strobe or a reset.
     - Strobe n writes the time code slot of frame n, and the header reads the slot of its own frame.
     - Bench run ``timecode`` (missing and doubled strobe, core reset, three-frame stall).
   * - DR5
     - high
     - With one level per bank, a core reset during a downlink stall let the core overwrite the bank being sent, and a downlink reset sent frames out of order.
     - Handed and held levels per bank, the core's held synchronizers reset to held, a copied count, an older-bank level, and a started frame always finished.
     - Bench run ``queue_reset`` (core reset in each cycle of the handoff, downlink reset with both banks handed).
   * - DR6
     - medium
     - After a core reset alone the core ran on defaults while the registers showed the written values, a fabric reset mid-handshake gave mixed bits, and a write during ``rst_fab_n`` was lost.
     - The whole configuration is sent after either reset, the held copy changes only while request and acknowledge are low, and ``ahb_hreadyout`` is low during ``rst_fab_n``.
     - Bench run ``regs``.
   * - DR7
     - medium
     - An uncorrectable first, last or only word stopped the merge, and a lost credit per drop starved a lane.
     - A drop lowers the remaining count and returns the credit in the same cycle.
     - Bench run ``ecc`` (injected double errors in those positions, head FIFO depth + 2 drops).
   * - DR8
     - medium
     - A head FIFO sized one entry over a 4-stage pipeline ran a single-lane frame at 5 events in 6 cycles.
     - The head FIFO has 8 entries, over the 6-cycle refill loop.
     - Case of one lane supplying 256 consecutive events; bench run ``throttle``.
   * - DR9
     - medium
     - The drain figure was counted while the previous drain still ran, and closing took ``LANE_FIFO_DEPTH`` + 6 cycles with a full FIFO.
     - The figure run spaces frames after the previous drain, and a separate run covers back-to-back frames.
     - Bench runs ``workload`` (prints ``FIGURE drain_cycles``) and ``random``.
   * - DR10
     - medium
     - Configuration written on consecutive fabric cycles was lost or changed while the core sampled it.
     - A working copy, and a held copy loaded whole while the handshake is idle.
     - Bench run ``regs`` (four writes on consecutive cycles, then a frame coded with all four).
   * - DR11
     - medium
     - An event of over 32 bits takes two accumulator cycles, and the event behind it was overwritten.
     - A code FIFO ahead of the accumulator whose registered almost-full joins the stall, and an accumulator that takes a whole code a cycle (RV2).
     - Case of a frame in which every event is longer than 32 bits.
   * - DR12
     - high
     - A designed macro clock lead came to about 0.7 ns with buffering, over the 0.6 ns skew.
     - Macros are clocked at leaf level with no lead, capture flops sit at the DOUT pins, and input hold is closed with delay cells in the pin channels.
     - Routed timing of the macro read and input-hold paths at both corners, and the skew script with macro pins as sinks. In run release_1_0 both paths met at every corner (the macro read path is the worst setup path, at +0.066 ns), and the core skew was 0.432 ns with the ten macro clock pins as sinks.
   * - DR13
     - medium
     - The output queue flush with the east edge blocked the clock spine and left the write pins 1.3 mm from the packer.
     - The queue pair sits at least 40 um off the east edge with a corridor for the write bus and the clock.
     - Floorplan check of macro positions and channels (passes in CI); clock-trunk report (no exception in run release_1_0, where the repair on the routed database changed no trunk net). The router's 2,878 patches at via landings on Metal4 and Metal5 lie beside the trunk's current path, as the trunk rule allows (LR1).
   * - DR14
     - medium
     - At a depth of 16 the west strip reached about 100% density once the histograms were placed there.
     - The depth is fixed at the first synthesis, the strip width follows from it, and the histograms sit beside the throttle.
     - Floorplan check of density region by region.
   * - DR15
     - low
     - A stall copy driving 64 enables broke the fanout limit of 8, and a clock gate driving 16 flops broke the 0.4 ns clock slew.
     - A buffer tree for each stall copy, and a buffer after each clock gate.
     - Placed and routed timing of the stall path (met in run release_1_0); clock slew script at every gate output (0.343 ns worst in that run, at a trunk junction buffer).
   * - RC1
     - high
     - 1,024 events in one bin with bounds of 8 bits each (8,192 bits) put the threshold above that bin, so every event was dropped although about 1,000 fitted.
     - The first bin that does not fit whole is a partial bin, whose events are kept in merge order while their exact code length fits the bits left.
     - Case of a frame with all events in one bin, and of 20 strong events above a crowded bin.
   * - RC2
     - high
     - A lost marker let a lane's next frame be closed by the next marker, so the lane stayed a frame behind and the watchdog never acted.
     - A late frame is closed by force after a grace of ``LANE_GRACE`` ready-high cycles from the next strobe, and the lane then opens the next frame (RV1).
     - Case of a lost marker on lane 0 followed by normal frames; bench run ``markers``.
   * - RC3
     - high
     - With two time code slots, a forced close or a delayed drain sent frame n with the time code of strobe n+2.
     - Four slots, a slot freed only when its frame's drain starts, and a strobe skipped and counted when its slot is in use.
     - Bench run ``timecode`` (dead lane, downlink stall past two strobes).
   * - RC4
     - medium
     - A core reset that cleared the word count while the downlink side was taking the bank sent a frame of the wrong length.
     - The count and the older-bank level are held in flops without reset, and every reset lasts at least 250 ns.
     - Bench run ``queue_reset`` (core reset in each cycle of the handoff).
   * - RC5
     - medium
     - A write whose address phase completed during ``rst_fab_n`` was reported as successful after the reset but never written.
     - If ``ahb_hready`` is low when ``rst_fab_n`` ends, the slave gives the two-cycle ERROR response first.
     - Bench run ``regs`` (write during a fabric reset).
   * - EFC1
     - high
     - The plan's length bound took only the row or column difference against the previous event of an equal or higher bin. With that event on an earlier row (bound 13 bits for a row difference of 1 and the column in full) and a kept event of the same row at column 0 in between, the actual code was a column difference of 1,000 on the same row, 20 bits with ``K_ROW`` = ``K_COL`` = 0, so the bound failed and the truncation guard could cut the frame.
     - The bound on a row change also covers a same-row predecessor: ``max(EG(K_ROW, dr) + 10, EG(K_ROW, 0) + EG(K_COL, column))``.
     - Testbench frame checks in every run: the truncated count stays zero without uncorrectable words, and every frame matches the prediction word for word.
   * - RV1
     - high
     - A lane held back with ready low through two strobes was closed by force at the second, opened the latest frame, and then filed its held-back events and marker into that frame.
     - No forced close at the second strobe. After closing frame n a lane opens frame n+1 if its strobe was taken, so a held-back lane catches up one frame per marker.
     - Bench run ``random`` (downlink stalled for three frames and released) and run ``markers`` (a lane catching up one frame per marker).
   * - RV2
     - high
     - 100 events of 33 bits in a frame that fits the bank took two accumulator cycles each, so the drain took 1,176 cycles against the required 1,100.
     - The accumulator takes a whole event code a cycle into a 96-bit window and moves out up to two words a cycle into a word FIFO, which brought the case from 1,176 to 1,037 packer cycles. Still open: long codes bunched at a frame's end are limited by the queue's one word a cycle and can add up to about 70 cycles.
     - Case of a frame in which every event is longer than 32 bits; workload drain figure.
   * - RV3
     - high
     - With handed kept high during the read, the idle downlink side took the bank again after its last word and sent the frame twice. One shared count let a second handover overwrite the first.
     - A four-phase handshake (handed falls when the core sees held) and a count register for each bank.
     - Bench run ``queue_reset``.
   * - RV4
     - medium
     - A marker a few cycles after the grace period closed the next frame, and events sent during the grace period after a lost marker were stored in the old frame.
     - No change of design. The costs and the expiry edge are stated, and ``LANE_GRACE`` must cover the detector's latest marker.
     - Lost and late marker cases.
   * - RV5
     - medium
     - A skipped strobe that used up a frame number gave an empty frame with another frame's time code.
     - A skipped strobe takes no frame number.
     - Bench run ``timecode`` (a stall with strobes skipped).
   * - RV6
     - medium
     - Lanes using the live configuration computed bounds with other parameters than the packer's, so the guard truncated a frame.
     - The bin and bound use the frame's own snapshot, latched when the lane opens the frame.
     - Case of a configuration write between two frames.
   * - RV7
     - medium
     - The drain could start before the last histogram triple arrived, keeping more events than the budget and leaving a phantom event for the next frame.
     - The drain starts only after the frame's last triple has been added.
     - Case with ``EVENT_BUDGET`` below the count; bench run ``throttle``.
   * - RV8
     - medium
     - An empty frame let the next drain's threshold search start while its own still ran.
     - The drain start waits for the previous end-of-frame item, which follows the threshold search.
     - Case of empty frames.
   * - RV9
     - medium
     - A core reset on a bank handed long before but not yet taken contradicted the rule that a sampled handover is sent whole.
     - The rule is stated by taking: a frame not taken is dropped, a taken one is sent whole.
     - Bench run ``queue_reset``.
   * - RV10
     - medium
     - The first access after ``rst_fab_n`` had two contradictory outcomes, and the ERROR after reset fired on another slave's wait state, giving a one-cycle ERROR to the next transfer.
     - A flop without reset records whether the last address phase selected this slave, and only then is the ERROR given.
     - Bench runs ``regs`` and ``crossings``.
   * - RV11
     - medium
     - A read directly after a write to the same register had no defined result.
     - The read returns the written value.
     - Bench run ``regs``.
   * - RV12
     - medium
     - A core register read just after ``rst_core_n`` had no defined outcome.
     - The windows in which either outcome is possible are stated.
     - Bench run ``regs``.
   * - RV13
     - low
     - A core reset during a snapshot could return OKAY with a reset word.
     - The snapshot word has no reset, and the window is stated.
     - Bench run ``crossings`` (a reset in each cycle of the snapshot and of the configuration handshake).
   * - RV14
     - low
     - The configuration delay of about ten core cycles was wrong with the handshake busy.
     - The delay is given as about 250 ns, within the 2 us rule.
     - Bench run ``regs`` (four configuration writes on consecutive cycles).
   * - RV15
     - low
     - A fabric reset could change the held configuration while the core took it.
     - The held copy has no reset.
     - Bench run ``crossings`` (a reset in each cycle of the snapshot and of the configuration handshake).
   * - RV16
     - low
     - Gaps: the injection arm could be repeated by a later write, unmapped reads were unclear, and status names did not match the register map.
     - The arm is one-shot, unmapped reads give ERROR, and the names follow the register map.
     - Bench run ``regs``.
   * - LR1
     - medium
     - The block was called signed off while the trunk stood open, because the router's 2,878 patches at via landings on Metal4 and Metal5, 0.15 to 0.20 um wide, would miss the 0.40 um width if every shape of a trunk net counted.
     - The specification says what a trunk segment is (wire of a trunk net on Metal4 and Metal5) and what a via stack carries (one cut a via layer on one spot, the landings and the router's patches). Every cut on the trunk layers lies inside a segment or on the next cut, so a patch never lies in series, and one cut holds the current for 15 years with margin.
     - Measurement of the trunk via stacks on the final database of run release_3bd71d1: 25,887 single-cut vias, no cut reaching the wire through a landing or patch, no trunk shape closer than 0.42 um to another net, worst cut 0.067 mA against 0.171 mA. Clock-trunk report of that run, no exception.
   * - LR2
     - low
     - The outline was sized with a cell growth of 1.25, and the routed design has 1,350,144 um2 of cells against the frozen netlist's 956,973, a growth of 1.41 and 56.2% utilization, which passed only within the check's 5 points.
     - The specification and the README give the utilization as placed (53.1%, growth 1.29) and as routed (56.2%, growth 1.41) beside the planned 52% and 1.25. The outline stays as frozen.
     - Utilization check on every stage's database of run release_3bd71d1.
   * - LR3
     - medium
     - The integration notes claimed views with the SDC of both modes and SPEF at each corner, which the view script did not write.
     - The notes are corrected, and the view script writes the SDC of both modes and the SPEF of each corner, with Liberty views that carry the block's derates in their setup and hold arcs.
     - ``make views`` of run release_1_0, and the comparison of its Liberty views with the block's own timing (runs/liberty_views.rst).
   * - LR4
     - medium
     - The worst setup path, the read of ``u_bucket_store.u_bank_1_1`` into ``capture[146]``, closes at +0.066 ns only in the repair on the routed database. The lane 1 macro's clock pin hangs on a leaf of lane 0's flops, 1,236 um of wire from its buffer, with 0.342 ns of slew at the slow corner and the latest macro clock arrival (2.223 ns).
     - Cause found in the clock tree stage: the macro's own ungated leaves were full and its other leaves gated, so the pin went to the nearest ungated leaf with room in the domain, about 300 um north in lane 0's channel. The tree stays as signed off. Left open: a leaf of its own for each bucket macro clock pin in its pin channel, and capture flops held to the channel.
     - Trace of the leaf on the final database of run release_3bd71d1 at the slow corner, and a replay of the stage's macro attach from that run's placed database, which made the same choice.
   * - LR5
     - low
     - The README was too long for a reader taking the block over, with the history of the trunk attempts in its status.
     - The README keeps the design, the picture, the targets with the run of each figure, a short closed and open list, the commands, the tools and the documents. The trunk history moved to a record of its own under runs/.
     - None, a change of documents. Their figures are those of run release_3bd71d1.
   * - R11-1
     - high
     - A macro leaf fed from the queue junction or a clock-gate tap skips the rib's two delay cells (at least 0.59 ns), so the pin arrives by 1.60 ns against the latest sink at 2.226 ns, over the 0.6 ns skew. The leaf balancing found leaves by a flop's ``CLK`` pin and would not see a macro leaf. The downlink clock has no junction.
     - Each macro leaf hangs on an ungated register tap of its rib below the tap's delay cells, never a junction or a gate tap, and the balancing finds leaves by a walk of the clock trees that counts macro pins (Clock tree and power grid, Macro clocks).
     - Skew per domain with the macro pins as sinks at both corners and in both modes, check-clock-latency of run slew_driver (runs/release_44aeed1.rst).
   * - R11-2
     - medium
     - The plan traded read against write timing at the fast corner. The write setup has over 4 ns to spare, and input hold binds at the slow corner before repair (1.079 ns asked on ``A_DIN``, -0.773 ns before the first repair in release 1.0), so both read and hold want the macro early, and the only early bound is the skew limit.
     - The specification derives the arrival window from the skew limit and from the read, write and hold paths at both corners.
     - Macro read, write and input-hold paths at both corners on the final layout of run slew_driver (runs/release_44aeed1.rst).
   * - R11-3
     - medium
     - Holding the capture flops at the pin does not help: ``capture[146]`` already sits in the channel, 312 um from its pin, and moving it there moves the wire onto the decoder stage into ``u_merge.transport_*``, the class that was worst before the repair in 1.0.
     - The read path is closed with the macro clock alone, and the capture flops are left where placement puts them. The worst-endpoint table names the decoder class.
     - The 20 worst setup endpoints by class of runs release_1_0 and slew_driver (runs/worst_endpoints.rst).
   * - R11-4
     - medium
     - A leaf carrying "the macro's own read or write registers" cannot be built: the capture flops sit behind their bank's clock gate, and the launch flops' inputs already cross the die, so a lead on their leaf comes out of those paths.
     - Each macro leaf carries its pin alone, and no register is moved onto it.
     - The clock tree stage's log of each macro leaf, run release_44aeed1.
   * - R11-5
     - low
     - A README that opens with the release would break the rule that it opens with what the design is.
     - The README names the release right after the design paragraph.
     - None, a change of documents.
   * - R11-6
     - medium
     - The balancing leaves a leaf alone within 0.02 ns of its floor, so a macro pin could stay 0.52 ns before the latest sink at global routing. In release 1.0 the gap between the queue's pins and the latest sink grew by 0.097 ns from global routing to the final database, so such a pin could reach 0.617 ns, over the limit and over the routed repair's 0.58 ns trigger, which would then change a macro leaf's trunk net on the routed database.
     - Macro leaves get a goal of 0.40 ns at global routing (acting past 0.42 ns), and the specification states the real bands and the reserve of about 0.08 ns that is left.
     - The balancing lines of the global-routing and routed-database logs of run release_44aeed1 (no leaf delayed on the routed database), and check-clock-latency of run slew_driver at both corners.
   * - R11-7
     - low
     - The balancing at global routing runs after that stage's hold repair. On the trial it delayed only the bank 2.x and 3.x macro leaves (bank 3 by 0.232 ns), which left hold at the macro inputs at -0.064 ns (slow) and -0.044 ns (fast) until the routed database.
     - A repair before the balancing stopped on the new cells' nets in an earlier flow (EST-0104), so the order stays. The specification says that such hold misses are left to the repair on the routed database, whose hold repair covers them.
     - Hold after the first pass of the repair on the routed database (192 hold buffers) and at sign-off, run slew_driver.
   * - R11-8
     - low
     - The plan quoted 1.079 ns as the largest hold that the kit asks at the macro inputs, but that is the table's entry at 0.008 ns of clock slew. The requirement grows with the clock pin's slew to 1.246 ns. After repair the fast corner, not the slow one, has the least input-hold slack in release 1.0 (0.057 against 0.177 ns).
     - The specification gives the range with the figure at a macro leaf's slew, and says which corner is closest before and after repair.
     - Macro input-hold paths at both corners on the final layout of run slew_driver.
   * - R12-1
     - high
     - Synthesis gates every enable group of 16 or more flops, so each counter sits behind a gate enabled by its count pulse and the held copy behind the held-load gate. A patch of the D cones alone leaves a counter's gate closed when no count falls in the take cycle, so ``FRAMES`` is not cleared, and a held clear bit hung on a free leaf would load every fabric cycle and lose most clears.
     - The ECO patches each counter's D pins and the enable of its gate, and the read data register's gate, and hangs each new held bit on a leaf of the held-load gate (specification, Counter clear).
     - ``equiv`` of run clear_1 (next state with the gate's enable, every register proved); bench runs ``regs``, ``resets`` and ``crossings`` on the RTL and, in ``gatesim``, on the ECO's netlist, a clear with no count in its cycle among them.
   * - R12-2
     - high
     - The bench already has twelve runs, the most that the sign-off command allows, so a thirteenth run fails the design check.
     - The clear's cases join the ``regs``, ``resets`` and ``crossings`` runs, in eco/bench.patch.
     - Sign-off groups ``design`` and ``bench`` of run clear_1.
   * - R12-3
     - high
     - A repair on release 1.1's routed database that starts like the release flow's resizes base paths below +0.25 ns and lets resized cells move, which breaks the frozen placement, and a new leaf buffer's input would be a clock-trunk net.
     - Every base cell is dont_touch and held in place. Repair works on nets that an ECO cell touches, at the ECO's margins (setup +0.15 ns, hold +0.03 ns), below the base's own slack. No clock buffer is added, and the stage stops with the flop's name where no leaf with room lies within 100 um. The stage also stops if a clock-trunk net would be routed again.
     - ``frozen`` (placement, clock tree) and goals ``cells_moved`` and ``cells_resized`` of run clear_1; the stage log's trunk line; check-clock-trunks of run clear_1.
   * - R12-4
     - medium
     - Release 1.1's final DEF digest was never committed, so a rebuilt start could not be checked against the release.
     - runs/release_1_1_start.json holds the digests of release 1.1's final DEF and netlist, its cells, wire length, setup and hold, and ``make`` checks the rebuilt start against them before every ECO run.
     - ``make check-start`` in run clear_1 and in run release_1_2, whose start was rebuilt from a clean checkout in an empty build folder, and ``make test-check-start``, where the check fails on a reference with another netlist digest.
   * - R12-5
     - medium
     - Replacing the 176 counter flops' whole cones touches about 1,230 cells (2.3%), and a clean run takes about 5 h.
     - The patch is made at the D pins and the gate enables, about 300 cells, and the release run starts at the beginning of a session.
     - Frozen figures of runs clear_1 and release_1_2 (cells added, removed, resized and moved); run release_1_2 took 4 h 30 min from a clean checkout to the end of its own checks.
   * - R12-6
     - high
     - The plan put the new RTL into rtl/, rebuilt the start from a checkout of the release commit, and gave the level's own configuration the ``[frozen]`` table. The requirements ask instead that the frozen design's RTL and scripts stay as they are so that make rebuilds its database, that the RTL and test changes be patches in eco/ that make applies to a copy, and that the ECO have its own sign-off configuration with the same limits, a ``[frozen]`` table and its own targets.
     - The project follows the requirements. rtl/, tb/, model/ and the flow stay as in release 1.1, so make rebuilds its database from the work tree, and the start check ties it to the release. eco/rtl.patch, eco/bench.patch and eco/model.patch are applied to a copy under build/eco, and signoff/gienah_efc_eco.toml holds the same locked limits, the ``[frozen]`` table and the ECO's targets as goals.
     - Sign-off groups ``lock``, ``frozen`` and ``goals`` of run clear_1; the start check.
   * - R12-7
     - medium
     - The specification said that a resend after either reset never carries a clear. A core reset after the take but before the fabric side has seen the acknowledge makes the core take the same held copy again, and a clear written during a core reset travels with the transfer after it.
     - Both documents say exactly what holds: a loaded clear is never loaded again, and the held copy can be taken twice across a core reset, as an armed injection can. The interface description gives the retake's window to the synchronizer stage.
     - Bench run ``resets``, clears across a core reset at each point of the handshake.
   * - R12-8
     - medium
     - The testbench and reference model patches that the specification names did not exist, the Makefile took patches by wildcard so nothing noticed, and release 1.1's bench fails on the new RTL on the two outcomes that move (``ID`` and 0x018).
     - eco/bench.patch and eco/model.patch hold the clear's cases and the two edited outcomes, and the Makefile names the three patches, so that a missing one stops the copy.
     - Sign-off groups ``bench``, ``coverage``, ``mutants`` and ``gatesim`` of run clear_1; ``make model-test``.
   * - R12-9
     - high
     - The first ``[frozen]`` exceptions were written as bracket patterns, which the sign-off command does not take as patterns, so the twelve new clock sinks failed the kept clock tree and the unmatched names failed the list.
     - The exceptions name the twelve new flops exactly, and no other cell.
     - ``frozen`` of run clear_1, with ``clock_tree`` allowing the 12 changes.
   * - R12-10
     - low
     - The scan stitch of the first trial passed over flops named ``*.stage*``, which kept four of the five second synchronizer stages of ``clk_fab`` as places to insert ahead of, where a new flop would have come between a first stage and its second.
     - The stitch passes over every first stage and every flop that a first stage drives along the chain.
     - check-scan-shift of run clear_1 and ``crossings`` of its sign-off.
   * - R12-11
     - low
     - The row for an access in the first cycle after ``rst_fab_n`` rises said ERROR, which holds only where another slave or an idle bus drives ``ahb_hready``; with this slave alone the address phase is held and the access completes, and a ``CLEAR`` written so acts.
     - The row is split by who drives ``ahb_hready``.
     - Bench run ``resets``, access in the first cycle after each reset.
   * - R12-12
     - low
     - A clear taken during a frame splits that frame's counts against its trailer, the counts between the last read and the clear appear in neither reading, and a read of ``CLEAR`` after a write returns zero, none of which the description said.
     - The interface description says all three and gives the order read, clear, wait for ``STATE`` bit 0.
     - None, a change of documents.
   * - R12-13
     - low
     - The integration notes gave scan chain 25 and ``clk_fab`` 172 flops and the views as release 1.1's.
     - Chain 25 and ``clk_fab`` have 184 flops, and ``make views`` writes release 1.2's views.
     - Scan chains of run clear_1 (check-scan-shift).
   * - R20-1
     - high
     - The floorplan check in CI and the scan stitching count every cell with SCD and SCE pins as a scan flop. Spare ``sg13g2_sdfrbpq_1`` flops legalized into the placed database are in no chain, so CI would fail on every landing, and inserted before the stitching they would be chained with a clock tied low and break shift.
     - Spares are inserted after the scan stitching, and the stitching and the floorplan check pass over the ``spare_`` prefix. The spare check judges those flops.
     - The floorplan check of CI on the placed database; check-scan-shift.
   * - R20-2
     - high
     - Hold repair after the leaf balancing in the global-route session stopped twice on the new cells' unrouted nets (EST-0104), so a trial would stop at global routing.
     - The balanced database is saved and a stage of its own repairs hold on it before detailed routing.
     - Run hold_stage; the hold cells of the release run counted against releases 1.0 and 1.1.
   * - R20-3
     - medium
     - Leaves were clustered up to the fanout limit of 8, so a leaf with room within 100 um of a spare flop was left to chance, and the 140 ps aim gives slew room but no sink room.
     - Every leaf is built with at most 7 sinks, and the spare check names a leaf with room for each spare flop and estimates its clock-pin slew at the typical corner against 150 ps.
     - The spare check on the final database and its bad input (make test-check-spares).
   * - R20-4
     - high
     - A metal-only change cannot stitch or reset a spare flop where the scan-enable and reset trees' nets are full, and can add neither a buffer nor an antenna diode. Run clear_1 had to buffer a full scan-enable net and a fabric reset net and added 7 diodes.
     - Each spare flop's scan enable and reset are on their trees from the respin on, and each cluster has an antenna diode.
     - The spare check (connections).
   * - R20-5
     - medium
     - A cell in the middle of a lane's pin channel lies about 164 to 300 um from the nearest place where a grid cluster can go, beyond the 150 um reach, on the macro read path.
     - A small cluster of gates at the middle of each lane's pin channel and of the output queue's channel.
     - The spare check's cluster list.
   * - R20-6
     - high
     - Grid clusters stood wherever a fifth of their square was cell rows, so on the trial placement three spare flops in empty corners had no logic within 100 um and their nearest leaf of the domain lay 236 to 349 um away. 8 of 79 flops had no leaf within 100 um on release 1.1's tree, which would fail the spare check.
     - A grid cluster holds a flop only where at least 8 registers of its domain lie within 100 um of its centre, and gates only elsewhere.
     - The spare check on the final database (no leaf).
   * - R20-7
     - medium
     - The check passes a flop with a gated leaf near it, but only 243 of 2,528 core leaves of release 1.1 are ungated, so 37 of 79 spare flops had no ungated leaf within 100 um, and a free-running new register could not use them.
     - The specification says that such a flop serves a register that follows a nearby gate's enable, and that a free-running one there needs a longer clock wire that must be timed. The check reports the nearest ungated leaf of every flop, and the count is listed as open.
     - The spare check's report on the final database.
   * - R20-8
     - medium
     - The aim of 140 ps of clock-pin slew at the typical corner was judged nowhere, since the sign-off command holds 150 ps and the flow times only the slow and fast corners.
     - The sign-off configuration holds the figure ``clock_slew_ps`` to 140 ps as a goal.
     - Sign-off group goals of the release run.
   * - R20-9
     - low
     - The reach of about 150 um fails on the trial placement for 5 cells in the gaps between lane pairs (up to 194 um), and 76 cells at the ends of the output queue's 703 um channel lie up to 192 um from its one cluster.
     - None in the layout. The specification and integration notes give the reach as measured.
     - The insertion stage's reach report.
   * - R20-10
     - low
     - The share of about 2% has no stated base, and the trial's 1,407 spares are 2.9% of its placed cells.
     - The count and share are given against the placed and the final database of the release run, and the utilization check bounds them.
     - The insertion stage's report and check-utilization of the release run.
   * - R20-11
     - low
     - The specification quoted the hold stage's slack after its hold repair, not at its end after the slew and antenna repairs (+0.034 ns at the fast corner, not +0.053 ns).
     - The specification quotes the stage's end figures.
     - Run hold_stage.

The review of release 1.2 found no fault in the following, each worked through concrete cases and, where marked, in a simulation of the patched register file: the count kept in the take cycle for every counter, the lane counters with several lanes in one cycle and a saturated counter (simulated); a snapshot in the take cycle; a configuration write, a second ``CLEAR`` write, a write in the cycle in which the held copy loads, and an injection, each meeting a clear; fabric and core resets at each point of the handshake (simulated); reads of ``ID``, ``CLEAR`` and 0x01C, and ``STATE`` bit 0; ``PROGRESS``, which is never cleared; each counter gate and the read data gate driving only their own registers, so that opening them changes no other register; the take enable that the ECO uses being the RTL's own; the scan order of the new flops and their hold in both modes on a placement estimate; the crossing of the new held bits, which cannot glitch into the counters; and that the RTL, the scripts and the constraints of release 1.1 are unchanged.

The review of release 2.0 found no fault in the following, each worked through concrete cases on the trial placement with the spares and on release 1.1's routed layout: the spares against the structure, crossings, constrained, equivalence and LVS checks of the sign-off command, since a diode has no output, open outputs are no finding, a flop with a tied clock has no domain and an unmatched register alone fails no equivalence; gate-level and four-state simulation and scan shift; tie loads of at most 8; the spare flops' scan enable and reset on their trees; the 7-sink limit through the stray, split and macro leaf steps; the test for a macro between a leaf and its register on the bucket and queue geometry; the order of balancing, hold repair, antennas and detailed routing; and the timing and drain targets of release 2.0 against the requirements.
