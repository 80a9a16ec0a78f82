Gienah-EFC verification
=======================

The block is verified by a self-checking top-level testbench (tb/), written from the specification and the interface description, and by a Python reference model (model/) that generates directed cases with their expected downlink words (tests/cases/cases.hex). The sign-off command runs the testbench on the RTL, on the synthesized netlist and on the final netlist, and draws mutants of the RTL to judge it.

Release 1.2 added the counter clear, with its cases in the ``regs``, ``resets`` and ``crossings`` runs. From release 2.0 they stand in tb/ and model/ with the rest. Only two outcomes of release 1.1's checks moved with it: ``ID`` reads 0xEFC00002 wherever it is checked, and 0x018 has left the list of unmapped addresses (0x01C stays in it).

Testbench
---------

The testbench drives the three clocks at unrelated phases and every input from its own top module. It parses every frame that leaves the downlink, checks the sync word, header, trailer, word count, ``dl_last`` and CRC-16, decodes the events with the parameters in the header and checks them against the events sent in that frame, in merge order. Kept, dropped and truncated events must add up to the events stored, and the kept events must respect the threshold rule. Each frame is also compared word for word with the testbench's own prediction from the specification. Frames are identified by their time codes, and the status registers are compared with the testbench's counts at quiet points.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - six full 1,024-event frames, each frame's last marker sent after the previous frame has left; prints ``FIGURE drain_cycles``
   * - ``cases``
     - the 40 directed cases of the reference model, every downlink word compared
   * - ``random``
     - random frames, configuration and back-pressure with order errors, overflow and late, lost and extra markers; back-to-back frames; the downlink stalled for three frames and released
   * - ``frames``
     - a frame ending near row 1,000 followed by one starting at row 0 with a configuration write during the drain (DR1); every code longer than 32 bits (DR11, RV2)
   * - ``throttle``
     - spread and compact frames, the event budget, one crowded bin and strong events above it (DR2, RC1); one lane supplying a full frame (DR8)
   * - ``markers``
     - lost, extra and stuck markers on each lane, a reset between lanes' markers, late markers, a marker and a strobe on one edge, the grace expiry edge at grace 0, 1 and 3, a lane catching up (DR3, RC2, RV1, RV4), and each lane in turn closing two frames by force at one edge after ``LANE_GRACE`` was set to 0, both on catching up and at the end of a longer grace
   * - ``timecode``
     - missing, doubled and long strobes, strobes running at start, core resets at each point of a frame, skipped strobes, and a dead lane with the downlink stalled (DR4, RC3, RV5)
   * - ``queue_reset``
     - core resets in each cycle around a handoff, with and without a downlink stall, a downlink reset sweep, and frames handed during a downlink reset in both bank orders (DR5, RC4, RV3, RV9)
   * - ``regs``
     - the register map, clamping, error responses, read after write, one-shot injection, four configuration writes on consecutive cycles, and resets around AHB accesses (DR6, DR10, RC5, RV10 to RV12)
   * - ``ecc``
     - single errors in each of the 48 bits, double errors, uncorrectable first, last and only words and twelve drops (DR7), order errors and the 257th event, an armed injection held by the core across a fab reset, and ``INJECT`` writes that arm nothing, with an injection armed and after it acted. An ``INJECT`` write that arms lane 0 again while its injection is armed is swept over 29 ``clk_core`` offsets of a four-event burst on that lane, once after an arming that flips nothing and once after an arming of bit 10 with a double flip written over it
   * - ``resets``
     - each reset alone and together at 250 ns in mid-traffic from a random start, an access in the first cycle after each reset, the resets with ``test_mode`` high, a fab reset in an IDLE data phase and in a burst's BUSY data phase with the next address phase held by ``ahb_hreadyout``, and reads of ``DISCARDED`` and ``STATE`` whose address phase ends at the third or fourth ``clk_fab`` edge after the fab reset
   * - ``crossings``
     - core and fabric resets in each cycle of the configuration handshake and of the status snapshot
   * - ``regs`` (release 1.2)
     - ``CLEAR`` reads zero, also right after a write and while a clear is pending with ``STATE`` bit 0 set; each pair cleared alone with random upper bits, then all at once; upper bits alone and wrong sizes clear nothing; writes that add up, one of them in the cycle in which the held copy loads; an injection armed with a clear acts once; the configuration sent after either reset carries no clear; a saturated ``DISCARDED`` restarts
   * - ``resets`` (release 1.2)
     - fabric and core resets 0 to 13 cycles after a ``CLEAR`` write, with the chosen pairs all kept or all cleared after a fabric reset; a clear armed during a core reset; ``CLEAR`` writes in the first cycle after each reset, also with another slave driving ``ahb_hready``
   * - ``crossings`` (release 1.2)
     - a read right after the ``CLEAR`` write returns the count before the clear, and that count plus the count after it equals every count made (every lane discarding in every cycle); for each pair a count swept across the take cycle; each pair cleared once in full traffic

In every run each reset must act on its own ports before the next clock edge, and ``scan_out`` must stay low in functional operation.

Coverage
--------

All twelve runs together reach 99.2% of the RTL's lines and 98.0% of its branches (sign-off's coverage check on the frozen RTL, commit e660929), against 90% for each. CI runs the check on every landing. The branches left are the saturation arms of status counters and trailer fields, the truncation guard (see below), the backlog limit of the ECC counters, a drain in which a lane's bank does not hold the frame, and one arm of the downlink side's read control that ends a frame while a pop is taken. The check lists them in coverage/uncovered.txt of its run folder.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the testbench must catch 26 and 14 of them. You can draw another set with ``--seed N``. The testbench is judged on the draw of the default seed, which sign-off makes, and on the draw of seed 2, both on the RTL of release 2.1.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Not counted
   * - default seed
     - 30 of 30 caught
     - 20 of 20 caught
     - 5 proved equivalent
   * - ``--seed 2``
     - 30 of 30 caught
     - 20 of 20 caught
     - 1 proved equivalent, 2 set aside as RAM pins while idle

The default draw is that of run release_2_1's sign-off, and the seed-2 draw was run on the same RTL and testbench (commit 3a4bf46). The default draw leaves no survivor. Its mutant that removes the reset of frame control's code snapshot (rtl/efc_frame.sv:60), a survivor in release 2.0's draw, is now proved equivalent: the snapshot is loaded in the cycle of every strobe that the lanes read it with, so its reset value never reaches an output. On the RTL of release 1.2 the seed-2 draw also left the saturation value of ``forced_count`` (bit 10 inverted), which no run of reasonable length reaches: the counter must first count 65,535 forced closes, at least 16,384 frames of 6 words or about 2.5 ms of simulated time, more than all twelve runs take together. Release 2.0 computes that saturation anew, and the draw no longer picks it.

The seed-2 draw reaches logic that the traffic of the other checks leaves alone. These checks cover it:

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - What it sees at the ports
   * - ``throttle``
     - two lanes of 256 events in one bin (15, then 14) against an ``EVENT_BUDGET`` of 300, for each lane pair and in both banks
     - the threshold in H1 and 212 events dropped in T0, which a wrong bin count in any lane and bank changes
   * - ``throttle``
     - a frame in bin 15 whose length bounds add up to exactly 8,000 bits, with every lane's first event on row 0 and accepted at the strobe's edge
     - a threshold of 0 in H1, where one bit more of bound, such as a wrong ``K_ROW`` for the first event, gives 16
   * - ``ecc``
     - a single error in each of the 48 bits, and a double error pairing each bit with each check bit, on every lane
     - the corrected event or the dropped word in the frame, and the ``ECC`` counts
   * - ``ecc``
     - ten back-to-back frames of codes longer than a word, each with one uncorrectable word and one event more than the last, so that the code FIFO stalls the merge just after the end of some frame while the next frame starts its drain
     - the error count in T1
   * - ``resets``
     - a downlink reset with a frame handed, in functional mode and with ``test_mode`` high
     - ``dl_valid`` rising exactly two ``clk_dl`` cycles sooner with ``test_mode`` high, because the bypass skips the two-stage synchronizer

Note that the ``ECC`` uncorrectable count trails a frame with many drops. The merge passes one count a cycle while four lanes can drop four words a cycle, so after the 768 drops of one frame the count lands up to about 600 ``clk_core`` cycles after the frame has left. The ``ecc`` run waits 1,200 cycles before it reads the status there.

Known weak points
-----------------

* The truncation guard is never made to act by the testbench's traffic, because the length bound keeps every frame within the bank. The testbench checks only that the truncated count stays zero without uncorrectable words, and that a frame matches the prediction where the guard acts.
* Counter saturation at 0xFFFF and the trailer's saturation at 255 are not reached.
* Around a core reset, a closed frame may either be dropped or sent whole, so the testbench accepts both, and it does not predict which strobes are skipped but reads the ``FRAMES`` register after each strobe.
* The injected bits are not visible at the ports, so only the corrected and uncorrectable outcomes and their counts are checked.
* A configuration write within 2 us of a strobe lets that frame match either configuration.
* Scan shift is not run by the testbench. A separate script shifts through every chain of the netlist.
* The truncation count never counts, so its clear is checked only from zero. Only ``DISCARDED`` is driven to saturation before a clear.
* That a count lands exactly in the take cycle was confirmed for every counter but the truncation count with a probe inside the block that is not part of the testbench; the sweeps' ranges are fixed, so a large change of the handshake's latency stops the run rather than moving the sweep.
* A fabric reset with the clear's request in flight was only seen to let the clear act, never to drop it, though the interface allows either.
* The bus master decides at the rising edge of ``clk_fab`` whether a phase ends, but the lane drivers and the downlink monitor still decide a transfer from ``laneK_ready`` and ``dl_valid`` at the falling edge. A reset that asserts between the two edges could let the testbench count a transfer that the design never took. No run has shown it.
* Unsolicited ERROR responses are counted everywhere but checked only in ``regs``, ``resets`` and the fabric reset sweep of ``crossings``.
* The read of ``DISCARDED`` that this slave holds through a fabric reset is checked for its outcome, not for the edge at which its address phase ends.
* The case with two forced closes at one edge assumes that the lane's marker, two events and marker are accepted at consecutive edges, and the markers of the other lanes land one or two edges after each strobe. The prediction follows the edges that were taken.
* The check of the uncorrectable error count under a code FIFO stall rests on the stall pattern of the present pipeline (two stall cycles in ten). It sweeps the frame length over one period, but a change of pipeline timing can make it miss.
* The reference model's fabric reset is exercised only by its self-test, because the directed cases hold no reset.
* The event that an arming hits when it is written during a burst on the armed lane is left to timing, because the interface gives no latency from a transfer to its bucket write. The testbench accepts any event of the burst for the new arming, with the earlier arming acting on the first event only when the new one hits a later event, and it checks the ``ECC`` counts and the frame against that outcome. The write's data phase ends a quarter to half a ``clk_core`` period after a core edge, so that every offset meets the handshake at the same core edge. A data phase that ends later than about seven eighths of a period moves the critical offset by one.
