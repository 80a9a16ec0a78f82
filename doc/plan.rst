Gienah-EFC specification
========================

Gienah-EFC is the event formatter and compressor of a lightning imager's processing ASIC. It takes events from four quadrant event detectors, stores each lane's frame in SRAM, merges the four lanes of a finished frame into raster order, drops the weakest events when the frame would not fit the output queue, codes the rest and hands framed 32-bit words to the downlink. It is one flat block, ``gienah_efc``, in IHP SG13G2, closed at 140 MHz for a 15-year life with aging derates. It contains ten SRAM macros and, in release 1.1, 53,558 placed cells (48,818 synthesized). That is well over the 32,000 cells first planned, because the design needs about 13,100 flops, nearly half of them in the histograms, lane FIFOs, stored positions and head FIFOs.

This document is the specification. The ports and registers are given in full in the Gienah-EFC interface description, and the findings that shaped the design are kept in the Gienah-EFC design review record.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - SDC period
     - Logic
   * - ``clk_core``
     - 140 MHz
     - 7.142 ns
     - lanes, bucket store, merge, throttle, packer, queue write side, frame control, core registers
   * - ``clk_fab``
     - 66 MHz
     - 15.151 ns
     - AHB-Lite slave and register file
   * - ``clk_dl``
     - 40 MHz
     - 25.0 ns
     - queue read side and downlink port

The three clocks are asynchronous to each other. In mode ``func`` they run at these periods. In mode ``shift`` the scan enable and ``test_mode`` are high and every clock port is timed at 50 ns (20 MHz). Both modes are timed at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners. Cell delays carry 5% on-chip variation plus 5% end-of-life aging, so the late cell derate is 1.10 and the early one 0.95. Net delays carry 5% early and late. The aging derate stays on at both corners and in both modes, because an aged die must also meet hold. Setup uncertainty is 3% of each period (0.215, 0.455, 0.75 and 1.5 ns) and hold uncertainty is 50 ps.

Each domain has its own active-low reset (``rst_core_n``, ``rst_fab_n``, ``rst_dl_n``). A reset is asserted asynchronously and released through a two-flop reset synchronizer of its domain, so the logic leaves reset on the second rising clock edge after the pin rises. With ``test_mode`` high the synchronizers are bypassed and the tester drives every reset directly.

Every reset must be held low for at least 250 ns, which is ten periods of ``clk_dl``, the slowest clock. That covers the two-stage synchronizers of every domain that the reset must reach and the downlink side's copy of a handed bank (see `Output queue`_). A reset of one domain alone has the effects listed in `Resets`_.

Events and frames
-----------------

Each lane delivers 40-bit events on ``laneK_valid``, ``laneK_data`` and ``laneK_ready`` (K = 0 to 3). A transfer takes place on a rising edge of ``clk_core`` where valid and ready are both high. Event data is row [39:30], column [29:20], intensity [19:8] and background [7:0]. A transfer with ``laneK_eof`` high is an end-of-frame marker and carries no event. Each lane's events arrive in raster order, that is, with (row, column) rising. A lane can deliver one transfer per cycle.

The excess of an event is its intensity above background, clipped at zero (12 bits). It is the only intensity figure that leaves the block.

Frame numbering
~~~~~~~~~~~~~~~

Frames are numbered by the frame strobe. A strobe is a rising edge of ``tc_strobe`` as sampled by ``clk_core``, that is, a cycle in which it is high after a cycle in which it was low. The first strobe after the core holds a configuration (see `Registers`_) is frame 0, and each later strobe adds one (modulo 2^16). Strobe n latches ``tc_time`` of the same cycle into the time code slot of frame n, together with a snapshot of the code parameters and ``EVENT_BUDGET``. There are four slots, selected by the two low bits of the frame number. A slot is free once the drain of its frame has started. A strobe that finds its slot still in use is skipped: it takes no frame number, opens no frame in any lane and is counted (``FRAMES`` register). Because of that, frame numbers stay consecutive and a frame never leaves with another frame's time code or parameters.

Lane frames
~~~~~~~~~~~

A lane is either open on one frame or closed. After a core reset every lane is closed. When a strobe is taken, every closed lane opens the new frame. A marker closes the open frame. After closing frame n, by marker or by force, a lane opens frame n+1 at once if strobe n+1 has already been taken, so the next transfer that the lane accepts belongs to frame n+1 unless the grace of frame n+1 has already run out (see below), and otherwise waits closed for it. A lane that was held back therefore catches up one frame per marker and never files one frame's events into another.

A lane whose frame n is still open when strobe n+1 is taken stays open for a grace period of ``LANE_GRACE`` cycles in which its ``laneK_ready`` is high (default 64), so that a late marker still closes the right frame. The grace period counts from the edge of strobe n+1, or, if the lane opened frame n after that strobe while catching up, from the first edge at which frame n is open, and uses the ``LANE_GRACE`` value held when it starts. Transfers accepted within those cycles belong to frame n. If the marker has not arrived by then, frame n is closed by force, flagged and counted, and the lane opens frame n+1, so a transfer accepted at the next edge belongs to frame n+1. With ``LANE_GRACE`` = 0 the frame is closed by force at the strobe and a transfer at that edge belongs to frame n+1. A frame that the lane opens while catching up is then closed by force at its first edge, so a lane two strobes behind closes two frames by force at one edge, each flagged and counted, and a transfer at that edge belongs to the frame that stays open. With ``LANE_GRACE`` = 0 a marker accepted at that edge still closes the open frame, which is not counted as forced. With a grace period of one cycle or more, grace counts only cycles with ready high, so a lane whose writer is waiting for a bank is not closed by force, and its marker closes the frame when the detector can send it.

A marker that arrives while the lane is closed is an early marker. It is dropped, counted and flagged in the trailer of the next frame that the lane opens. Events that arrive while the lane is closed are discarded and counted (``DISCARDED`` register). This is also how the lanes treat input between a core reset and the first strobe.

A lost marker therefore costs the following frame at most the events that the detector sends during the grace period, which are stored in the old frame (or dropped there as order errors), and a lane can never fall a frame behind the others for good. A marker later than the grace period closes the following frame early, so that frame loses its events and its own marker counts as early. Set ``LANE_GRACE`` to cover the detector's latest marker. A transfer accepted at the edge after a marker belongs to the next frame if its strobe has been taken. A marker and a strobe that reach the lane in the same cycle are taken in that order: the marker closes the open frame, then the strobe opens the new one. An event that is accepted in the cycle of the strobe that opens its lane's frame belongs to that frame. The port timing of these rules is given in the interface description.

Ingress checks
~~~~~~~~~~~~~~

Once 256 events of a lane's frame are stored, every further event of that frame is dropped and counted as overflow, because stalling it would block the marker behind it. Otherwise an event whose (row, column) is not above the last stored event of its lane's frame is dropped and counted as an order error, so each bank holds a strictly sorted list. The first event of a frame is always in order. Order errors and overflow of each lane and frame are added up (saturating at 255) and reported in the frame's trailer as ingress errors.

Lane FIFO and bucket store
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a FIFO of ``LANE_FIFO_DEPTH`` entries between its ingress checks and its bank writer. The depth is 4, the low end of the accepted range of 4 to 16, because at 8 the first synthesis came to about 49,000 cells against the planned 32,000. The FIFO depth sets only the burst that a lane can absorb while its writer waits. ``laneK_ready`` is a flop, computed one cycle ahead from the FIFO occupancy, so that a transfer accepted in the cycle when ready falls still has a slot.

The bucket store is eight 256 x 48 single-port macros, two for each lane. Frame n of lane K is written to lane K's bank n mod 2. The writer stores one word per cycle. Each word is the 40-bit event with 8 check bits of a (48,40) single-error-correcting, double-error-detecting code. While the bank of the next frame still holds an older frame that has not been read out, the writer waits, the FIFO absorbs the burst, and ready falls when it is full.

Length bound
~~~~~~~~~~~~

For each event that it stores, the lane computes an upper bound on the event's code length in the merged stream, at any throttle threshold that keeps the event. The bound is the event's Rice length plus a position bound against p, the previous stored event of the same lane and frame whose bin (see `Throttle`_) is at least as high, or the point (0, 0) if there is none:

* if the event is on p's row, ``EG(k_row, 0) + EG(k_col, column - p.column)``;
* otherwise ``max(EG(k_row, row - p.row) + 10, EG(k_row, 0) + EG(k_col, column))``.

EG(k, n) is the length of the exponential-Golomb code of order k (see `Event code`_). The lane keeps 16 positions for this, one for each bin, and updates every position up to the event's bin when it stores the event. At any threshold that keeps the event, p is kept too, and the event's actual predecessor in the merged stream lies between p and the event in raster order. A row predecessor gives at most ``EG(k_row, row - p.row) + 10`` and a predecessor on the same row gives at most ``EG(k_row, 0) + EG(k_col, column)``, so the bound holds. The second term of the second case is needed because a column difference of up to 1023 on the same row can cost more than a row change with the column in full. The bound is at most 58 bits (6 bits wide). An uncorrectable word dropped in the merge can remove p, and the bound may then fail for the next event of that lane. That is the only case in which the packer's truncation guard is expected to act.

The bin and the bound use the code parameters of the frame's own strobe, which the lane latches when it opens the frame, so they always match the packer's code. Each stored event is also sent to the throttle as a (bank, bin, bound) triple, which the throttle adds to that bank's histogram.

Drain
-----

Frame control drains the frames in number order. The drain of frame n starts when:

* every lane has finished frame n, that is, has closed it (by marker or by force), written its last event to the bank and added its last triple to the histogram;
* the previous drain's end-of-frame item has left the merge selection, which also means that its threshold search has ended;
* a configuration is held by the core.

A frame in which no lane stored an event is still drained, and leaves as a frame with no events. At the start, frame control sends a start-of-frame token down the data path. The token carries the frame number and the time code, code parameters and event budget of the frame's slot, and for each lane the number of events stored, whether its bank holds this frame, and its forced-close and early-marker flags, plus the frame's ingress error count. Each stage switches its per-frame state when the token reaches it, so a configuration write during a drain never changes a frame that has started.

Merge
~~~~~

Each lane has a read pipeline: address register, macro, capture flops at the DOUT pins, SEC-DED decoder and a transport register, into a head FIFO. A lane's reads are limited by credits equal to its head FIFO depth, so the FIFO never overflows. The selection takes the smallest (row, column) among the heads of the lanes that still hold events of the frame, and the lowest lane on equal keys. It waits while such a lane has an empty head. Because it starts only after the previous drain's last event has passed, every head entry belongs to the frame being drained.

A word with a single-bit error is corrected and counted (``ECC`` register). A word that cannot be corrected is dropped and counted (``ECC`` register and the trailer's error count). Its drop lowers the lane's remaining count and returns its credit in the same cycle, so a bad first, last or only word never stops the merge. The merge releases a lane's bank for the frame after the bank's last read has been issued and the throttle holds the frame's threshold. The merge emits the start-of-frame item, the events and an end-of-frame item, one item per cycle.

Throttle
~~~~~~~~

The bin of an event is ``min(15, excess >> BIN_SHIFT)``. Each of the eight banks has a 16-bin histogram holding the event count and the summed length bound of each bin. At drain start the throttle adds up the histograms of the banks that hold the frame, clears them, and searches for the threshold bin T, the lowest bin t (0 to 16) for which the events of bins t to 15 fit both limits:

* their summed bounds are at most 8,000 bits, the 250 event words of a queue bank (256 words less 3 header and 3 trailer words);
* their count is at most ``EVENT_BUDGET``.

The search takes at most 8 cycles and overlaps the first reads. Events of bins T and above are kept. Bin T-1, the first bin that does not fit whole, is the partial bin. Its events are kept in merge order while the exact code length of each, taken against the previous kept event, fits the bits left over after bins T and above, and the count left over fits the event budget. The first event of the partial bin that does not fit closes the partial bin, and it and the rest of that bin are dropped. Events below bin T-1 are dropped. Every dropped event is counted (trailer and ``LOSS`` register). With T = 0 every event is kept and there is no partial bin.

With this rule a frame whose events all fall in one bin keeps as many of them as fit, instead of losing them all.

Packer
------

Event code
~~~~~~~~~~

Row and column are coded against the previous kept event of the frame, or against (0, 0) for the first. The row difference is coded in exponential-Golomb of order ``K_ROW``. If the row difference is zero, the column difference is coded in exponential-Golomb of order ``K_COL``. Otherwise the column is coded in full, in 10 bits. The excess is coded in a Rice code with parameter ``K_RICE`` and an escape. All codes are written most significant bit first.

The exponential-Golomb code of order k of n is v = n + 2^k written in b bits, where b is the bit length of v, preceded by b - k - 1 zeros. Its length is EG(k, n) = 2b - k - 1.

The Rice code of the excess e with parameter k has the quotient q = e >> k. If q is below 15 it is q ones, a zero and the k low bits of e, that is, q + 1 + k bits. Otherwise it is the escape, 15 ones followed by e in 12 bits (27 bits). ``K_ROW`` and ``K_COL`` range from 0 to 7, ``K_RICE`` and ``BIN_SHIFT`` from 0 to 11.

The worst case of one event is 58 bits. The position code is longest for a row difference of 1023 with ``K_ROW`` = 0 (21 bits) followed by the 10-bit column, 31 bits. On the same row it is at most 8 + 21 = 29 bits. The Rice code is longest in the escape, 27 bits, since q + 1 + k is at most 14 + 1 + 8 = 23 (q is at most 4095 >> k). 31 + 27 = 58 bits, and with a fill of 31 bits the accumulator needs a window of 89 bits.

Code FIFO and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~

Each event's whole code, at most 58 bits, and its length enter a code FIFO of four entries. The accumulator is the one loop of the design. In one cycle it adds the code length to the fill (0 to 31 bits), shifts the code into a 96-bit window and moves out one or two finished 32-bit words into a word FIFO, from which the output queue takes one word a cycle. Everything ahead of the accumulator is pipelined. The accumulator takes one event a cycle whatever its length while the word FIFO has room. The queue takes one word a cycle, so a run of events whose codes average more than 32 bits is limited by the words it makes. A full 1,024-event frame whose long codes are spread among short ones passes at one event a cycle. If its long codes are bunched at the end, the frame can take up to about 70 cycles more (89 events of 58 bits make 161 words), because no wider write into the 32-bit queue macro is possible.

Frame format
~~~~~~~~~~~~

A frame is three header words, the event words, and three trailer words. The event bit stream is padded with zeros to a whole word.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - H0
     - 31:0
     - sync word 0x1ACFFC1D
   * - H1
     - 31:16
     - frame number
   * -
     - 15:12
     - ``K_RICE``
   * -
     - 11:9
     - ``K_ROW``
   * -
     - 8:6
     - ``K_COL``
   * -
     - 5:1
     - threshold bin T (0 to 16)
   * -
     - 0
     - zero
   * - H2
     - 31:0
     - time code latched by the frame's strobe
   * - T0
     - 31:16
     - events kept (coded)
   * -
     - 15:0
     - events dropped by the throttle
   * - T1
     - 31:24
     - events dropped by truncation (saturating)
   * -
     - 23:16
     - error count: ingress errors plus uncorrectable words (saturating)
   * -
     - 15:12
     - forced-close lanes (bit K for lane K)
   * -
     - 11:8
     - early-marker lanes
   * -
     - 7:4
     - ``BIN_SHIFT``
   * -
     - 3:0
     - zero
   * - T2
     - 31:16
     - number of event words
   * -
     - 15:0
     - CRC-16 of H0 to T1

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR, over every earlier word of the frame, each word taken most significant bit first. A frame is at most 256 words, so it fits one queue bank. Because each frame is written whole into one bank, its number of event words is at most 250.

Truncation guard
~~~~~~~~~~~~~~~~

The packer counts the event bits of the frame. An event whose code would take the count past 8,000 bits is dropped, with every later event of the frame, and counted as truncated. With the length bound above this guard should not act, except after an uncorrectable word (see `Length bound`_).

Stall
~~~~~

One registered stall stops the merge, the throttle and the packer ahead of the code FIFO in the next cycle. It is set when the output queue has no free bank for writing or when the code FIFO is almost full, which leaves room for the codes still arriving. The accumulator waits while the word FIFO has fewer than two free entries. The stall register is replicated in each unit, and groups of 16 registers or more that it holds are clock-gated.

Output queue
------------

The output queue is two 256 x 32 two-port macros, written on ``clk_core`` and read on ``clk_dl``. A frame goes whole into one bank, and the banks alternate. When the packer writes a frame's last word, the core hands the bank to the downlink side with its word count (9 bits) and a level naming the older handed bank. The downlink side takes the older handed bank first, copies the count into its own register, reads the bank out on ``dl_valid`` and ``dl_ready`` with ``dl_last`` on the final word, and always finishes a frame that it has started.

Each side drives a level for each bank, and the two form a four-phase handshake. The core raises handed when it hands the bank. The downlink side raises held when it takes the bank, and the core lowers handed when it sees held. The downlink side lowers held once the last word has been accepted and it sees handed low. Each level is synchronized into the other domain. The core reuses a bank only when both levels are low. The word count of each bank and the older-bank level are held in flops without reset, which change only at a handover. The core's synchronizer flops for the held levels reset to held, so after a core reset the core waits until the downlink side shows that it does not hold the bank to be written.

A core reset drops a handed frame that the downlink side has not yet taken, and a frame that it has taken is sent whole, because the count is not reset. The downlink side takes a bank only while it is idle, within three ``clk_dl`` cycles of seeing it handed. A downlink reset drops the frame being read, and the downlink side then takes the remaining handed banks, older first.

Registers
---------

The registers are read and written over AHB-Lite on ``clk_fab``. The configuration registers are written without wait states into a working copy. When the configuration handshake to the core is idle, the whole working copy is loaded into a held copy, which changes only while request and acknowledge are both low and has no reset, and carried to the core by a four-phase request and acknowledge handshake. A write reaches the core within about 250 ns, and the frame opened by the next strobe after that uses it. After either reset ends the core requests the whole configuration once, and it opens no frame until it holds one. The error-injection register flips chosen bits of the next bucket write of a chosen lane. From release 1.2 the clear register clears chosen core status counters (see `Counter clear`_).

Core status is read through a snapshot handshake, with ``ahb_hreadyout`` low until the core returns the word. The register map and the bus responses are given in the interface description.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Its own domain
     - Effect on the other domains
   * - ``rst_core_n``
     - Lanes close and hold ready low, buckets, histograms, frames and core status counters are cleared, and the configuration returns to its defaults until the configuration handshake has run again. Frame numbers restart at 0 with the first strobe after that.
     - A core status read ends with an ERROR response while the core is in reset, and configuration registers keep their values. A handed frame not yet taken by the downlink side is dropped, or sent whole if the handover had already been sampled. A frame being sent is finished.
   * - ``rst_fab_n``
     - Registers return to their defaults and ``ahb_hreadyout`` is held low, so no transfer completes. A flop without reset records whether the last address phase that ended on the bus, at an edge with ``ahb_hready`` high, selected this slave. If it did when the reset ends, the slave gives that transfer the two-cycle ERROR response, because its address was lost during the reset.
     - The core keeps its configuration and takes strobes with it until the default configuration arrives. The core receives the default configuration through the handshake and applies it to frames opened after that. Frames in flight are not disturbed, and an armed injection stays armed with its own lane and bits.
   * - ``rst_dl_n``
     - ``dl_valid`` is held low and the frame being read is dropped.
     - The core sees the bank as free once the held level falls. Handed frames are sent after the reset, older first.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Lane FIFO
     - 4 entries (4 to 16 accepted)
     - the burst a lane absorbs while its writer waits; the low end of the range, to save flops (see `Lane FIFO and bucket store`_)
   * - Head FIFO
     - 8 entries a lane
     - the refill loop is 6 cycles (pop, credit, address register, macro, capture, decode and transport into the FIFO), so 8 credits keep a lane that is chosen in every cycle from running dry
   * - Code FIFO
     - 4 entries
     - almost full at 2 free entries, one for the code in the cycle when the stall is set and one for the cycle in which the stall register takes effect
   * - Word FIFO
     - 4 entries
     - the accumulator moves out at most two words a cycle and waits below two free entries, and the queue takes one a cycle
   * - Queue bank
     - 256 words
     - 3 header, at most 250 event and 3 trailer words
   * - Drain of a full frame
     - 1,076 cycles planned, under 1,100 required
     - 6 to close the banks, 8 for the threshold (overlapping the first reads), 1,024 events at one a cycle, 6 header and trailer words, 16 for the packer pipeline and 16 for the handoff and the first read

The drain figure is counted in ``clk_core`` cycles from the acceptance of the last lane's end-of-frame marker to the first ``dl_valid`` of that frame, for frames whose codes fit the bank with the downlink always ready, and with each frame's last marker arriving after the previous drain has ended. With back-to-back frames the closing takes up to ``LANE_FIFO_DEPTH`` + 6 cycles more.

Floorplan
---------

The outline is a rectangle about 1.4 times as tall as wide, sized for 52% utilization (cells and macros over the core) and fixed at RTL freeze. The frozen netlist has 956,973 um2 of cells and 759,332 um2 of macros. Scan flops, the clock tree, repair and about 1,200 hold delay cells add about a quarter to the cell area, so the core needs (1.25 x 956,973 + 759,332) / 0.52 = 3.76 mm2. On the site and row grid that gives the outline below.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Core
     - 1,638.72 um
     - 2,290.68 um
     - 3.754 mm2
   * - Die (a margin of 14.88 um east and west and 11.34 um north and south)
     - 1,668.48 um
     - 2,313.36 um
     - 3.860 mm2

The cells grew more than the plan allowed for. Measured in run release_3bd71d1 with the project's utilization check (``openroad -python scripts/check_utilization.py``) on each stage's database, the placed design has a growth of 1.29 over the frozen netlist's cells and the routed design 1.41, against the planned 1.25. The scan stage's mux-D flops alone account for 0.20 of it, placement buffering for 0.09 and the clock tree for 0.10.

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - Cell area
     - Growth
     - Utilization
   * - Frozen netlist at the floorplan
     - 38,514
     - 956,973 um2
     - 1.00
     - 45.7%
   * - Planned after placement, tree and repair
     -
     - 1,196,216 um2
     - 1.25
     - 52.1%
   * - Scan flops in
     - 38,156
     - 1,145,104 um2
     - 1.20
     - 50.7%
   * - Placed
     - 47,156
     - 1,232,596 um2
     - 1.29
     - 53.1%
   * - Clock tree
     - 52,004
     - 1,324,775 um2
     - 1.38
     - 55.5%
   * - Repair after the tree
     - 53,140
     - 1,342,790 um2
     - 1.40
     - 56.0%
   * - Routed (final)
     - 53,684
     - 1,350,144 um2
     - 1.41
     - 56.2%

Utilization is cells and macros (759,332 um2) over the core (3,753,783 um2), with fill left out. The outline stays as frozen. The routed design at 56.2% lies within the check's 5 points either side of 52%, and the placement, tree and routing closed in it.

The lanes' pins are on the west edge in lane order, lane 0 to the north, the downlink on the east, and AHB-Lite, the time code, ``clk_fab``, ``clk_core`` (west of the queue) and the resets on the north. Scan ports and ``test_mode`` are on the south edge.

::

   north: ahb_*, tc_*, clk_fab, clk_core, resets
   +-------------------------------------------------------+
   | registers, frame control  |  queue bank 1 (N)     |   |
   |                           |  == downlink channel  | > |  east:
   |                           |  queue bank 0 (FS)    |   |  dl_*, clk_dl
   |-----+---------------------+---------------------------|
   | L0  | bucket 0.1 (N)      |                           |
   |     | == lane 0 channel   |  packer                   |
   |     | bucket 0.0 (FS)     |  throttle, histograms     |
   | L1  | bucket 1.1 / 1.0    |  merge                    |
   | L2  | bucket 2.1 / 2.0    |                           |
   | L3  | bucket 3.1 / 3.0    |                           |
   +-------------------------------------------------------+
   west: lane 0 (north) to lane 3 (south)   south: scan_*, test_mode

Each lane owns a horizontal band. Its pins, input registers and FIFO sit in a west strip whose width follows from the FIFO depth at about 60% local density. Its two macros face each other across a pin channel of about 80 um (the upper one in N, the lower one in FS, as all macro pins are on the bottom edge), which holds the write launch flops, the capture flops, the hold delay cells and the decoders. The pairs sit back to back about 30 um apart. The merge sits east of the bucket column at its mid-height, and the throttle with the histograms and the packer run north from it. The output queue's macros face a shared channel in the north-east, at least 40 um off the east edge, and that corridor carries the write bus and the clock into the channel. Channels outside the pin channels carry soft blockages.

Clock tree and power grid
-------------------------

``clk_core`` enters the north edge west of the output queue, drops to the gap between the queue and lane 0's pair, and runs east on Metal5 to a spine on Metal4 in the gap between the bucket column and the east logic. Ribs on Metal5 run along each lane channel and into the east logic. No trunk crosses a macro on Metal4. Every macro clock pin has a leaf of its own (see `Macro clocks`_). Insertion delay is at most 3.0 ns and skew at most 0.6 ns in each domain, with the macro clock pins counted as sinks, and clock slew is at most 0.4 ns at every pin of each tree. ``clk_fab`` and ``clk_dl`` get small trees in their corners under the same rules.

A trunk net is a clock net that drives no flop, latch or macro clock pin, so it runs above the leaf buffers. Its trunk segments are its wire segments on Metal4 and Metal5. Every trunk segment must be 0.40 um wide (twice the minimum) and keep 0.42 um (double spacing) from every other net, and a trunk net has no wire segment below Metal4. The trunk reaches the pins of its buffers, gates and delay cells on Metal1, and the clock ports' pins on Metal2 and Metal3, through via stacks, which are not trunk segments. A via stack has one cut on each via layer it crosses, all of its cuts on one spot, and the kit's landing enclosure on each layer between them. On Metal2 to Metal5 the router adds a patch at a landing to bring it to the layer's minimum area of 0.144 um2, 0.15 to 0.20 um wide and at most 0.58 um long. Each cut on Metal4 or Metal5 must lie inside a trunk segment or on the cut of the next via of its stack. The current then passes from the cut straight into the 0.40 um wire or through the thickness of the landing, so no landing or patch lies in series along the trunk. Landings and patches on Metal4 and Metal5 keep the 0.42 um spacing as well.

One cut a via is enough for a 15-year life. The kit's SG13G2 Process Specification (Rev. 1.2, section Maximum Current Densities) gives average current limits for 11 years at 105 C: 0.4 mA a cut on Via1 to Via4, 2 mA/um on Metal4 and Metal5 over 0.3 um wide and 0.6 mA on lines 0.2 to 0.3 um wide. Black's law with a current exponent of 2 and an activation energy of 0.9 eV, the high end for aluminium wiring, scales them by 0.43 for 15 years at 125 C. A trunk cut may therefore carry 0.171 mA on average and a trunk segment 0.342 mA. The average current of a trunk net is taken in one direction as C x V x f, with C the capacitance of the whole net (its wire and load pins), V at 1.32 V and f the clock's frequency. That bounds every segment and cut of the net, and the stack at the driver carries all of it. A clock net's current reverses every half period, which is further margin that is not counted. The kit gives no RMS or peak limit, so those currents are reported but not judged. A cut is 20 ohm in the extraction (9 ohm typical in the kit), so a stack from Metal1 to Metal5 adds 80 ohm, as much as about 310 um of trunk wire, and the extracted timing with the aging derate includes it. A patch beside the current path adds no resistance, and even in series a 0.20 by 0.58 um patch would add 0.15 ohm over the 0.40 um wire. The double spacing, on segments, landings and patches alike, lowers the coupling to neighbouring wires, so a switching neighbour moves the trunk's edges less. In run release_3bd71d1 every trunk via has one cut, every cut on Metal4 and Metal5 lies inside a segment or on the next cut, no trunk shape on those layers lies closer than 0.42 um to another net, and the worst net (``clk_core_head_clock``, 0.360 pF) carries 0.067 mA at 1.32 V, 39% of the cut limit.

The trunk is routed before any other net, alone on Metal4 and Metal5. Its wires, via landings and patches are then lifted with their room kept as routing obstructions, every other net is routed around that room, and the same wires are attached again. The delay cells that bring each domain's leaves within a skew goal of 0.50 ns go ahead of early leaf buffers at global routing, so that the trunk is routed with them. The repair on the routed database keeps the trunk's room for the nets it changes too. It adds leaf delay cells only past a skew of 0.56 ns, and a trunk net it changes is routed with the other changed nets over the whole signal range. It reads the routed parasitics with the capacitance at 1.12 times nominal at the slow corner and 0.88 at the fast one, as sign-off scales its extraction. The clock pins are 0.8 um deep, so that each holds the minimum metal area where the trunk's via stack lands on it.

Each leaf buffer drives at most 7 sinks, one under the kit's fanout limit of 8, so that every leaf can take one more flop by a metal-only change. A leaf buffer and its registers stand on the same side of every macro. The macros block Metal1 to Metal4, and Metal2 and Metal4 are the only vertical signal layers, so a leaf wire that crosses a macro runs round its end. In releases 1.1 and 1.2 a leaf buffer moved to the middle of its registers landed inside the output queue's bank 0, the legalizer put it below the macro with two registers above it, and the 170 um between them took 800 um of wire. That gave 147 ps of clock-pin slew at the typical corner at ``u_out_queue.launch_address[2]``, against sign-off's 150 ps and about 53 ps at the worst leaf of 8 registers laid out as planned. The tree stage therefore moves a leaf buffer to the side of a macro that holds most of its registers, moves a stray register only to a leaf on its own side, gives each register still across a macro a leaf of its own, and stops where any register is left across one. The leaves are built to at most 140 ps at the typical corner, and the sign-off configuration holds the worst clock-pin slew at that corner to 140 ps as a goal, where the sign-off command's own limit is 150 ps.

The grid has Metal1 rails, TopMetal1 stripes as the block's supply pins, and Metal5 stripes over the macros to reach their supply straps on Metal4. Metal5 elsewhere is kept for clock ribs and signals, and no shape of the block lies on TopMetal2. Static IR drop is at most 2% on each rail.

Macro clocks
~~~~~~~~~~~~

Each macro clock pin (the eight bucket ``A_CLK`` pins, and the output queue's core pins ``A_CLK`` and downlink pins ``B_CLK``) is driven by a leaf buffer that carries that pin alone. The buffer stands in the channel that the pin faces, within 50 um of the pin. It hangs on the nearest ungated register tap of the pin's rib, below that tap's delay cells: a bucket on its lane's register taps, a queue core pin on the queue rib's register taps and a queue downlink pin on a ``clk_dl`` register tap. A junction or a clock-gate tap is never used, because it sits ahead of the delay cells and would clock the pin 0.6 ns or more before the domain's latest sink. The capture flops stay behind their bank's clock gate and the launch flops on their own leaves. If no register tap exists for a pin, or its buffer cannot be placed within 50 um, the clock tree stage stops with an error that names the pin. The leaf balancing at global routing and on the routed database treats these leaves like any other.

The arrival of a macro pin (M) is set against the latest sink of its domain (L) by the paths through the macro. All of them are judged with the aging derate, and the table gives what each path gains when M moves earlier and its least margin in run release_1_0, where the macros shared leaves with flops.

.. list-table::
   :header-rows: 1

   * - Path
     - Earlier M
     - Least slack in release_1_0, slow
     - Least slack in release_1_0, fast
   * - Read, ``A_CLK`` or ``B_CLK`` through ``DOUT`` to the capture flops (setup)
     - gains
     - 0.066 ns
     - 4.389 ns
   * - Hold at the macro inputs (``DIN``, ``BM``, ``ADDR`` and the enables)
     - gains
     - 0.177 ns after repair
     - 0.057 ns after repair
   * - Write, launch flops to the macro inputs (setup)
     - loses
     - 4.130 ns
     - 5.744 ns
   * - Hold at the capture flops
     - loses
     - 4.793 ns
     - 1.705 ns

The kit asks 1.08 to 1.25 ns of hold on ``A_DIN`` and ``A_BM`` at the slow corner, rising with the slew at the clock pin (about 1.09 ns at the 0.04 ns that a macro leaf gives), and 0.42 ns at the fast corner. Before repair the input hold is worst at the slow corner: the worst hold ahead of the first repair after the tree of release_1_0 was -0.773 ns there. Repair then adds delay cells until both corners pass, and the fast corner is left the closest (0.057 ns against 0.177 ns at the slow one in release_1_0). An earlier macro helps the fast corner by about 0.45 times what it gives at the slow one. The read setup and the input hold both want the macro early. The write setup has over 4 ns to spare, and the capture hold over 1.7 ns. The only early bound is therefore the skew limit. Skew counts the macro pins as sinks, so a pin must not arrive more than 0.6 ns before L at either corner.

The leaf balancing at global routing delays a macro leaf whose pin arrives more than 0.42 ns before L at the slow corner (a goal of 0.40 ns and a tolerance of 0.02 ns), and any other leaf past 0.52 ns. Between global routing and release_1_0's final database the gap between the macro pins and the latest sink grew by up to 0.10 ns, so a macro pin reaches the routed database about 0.52 ns before L at the most. The repair on the routed database delays a leaf only past 0.58 ns, so it does not change a macro leaf's trunk net, and the 0.6 ns limit keeps about 0.08 ns. A pin whose register tap is later than the aim arrives with its tap plus one leaf buffer, which is still earlier than the flops below that tap. Clock arrivals at the fast corner are 0.41 to 0.46 times their slow values, so a window that holds at the slow corner holds at the fast one, and a macro pin, being early, never sets the insertion delay.

The delay cells of the balancing at global routing come after that stage's repair, so a macro pin that they move later leaves hold at its inputs short. In releases 1.1 and 1.2 nothing repaired it before the routed database, whose repair added 192 hold buffers against 85 in release 1.0. Hold repair in the balancing's own session stopped on the delay cells' nets (EST-0104), so the balanced database is saved and a stage of its own reads it with the parasitics of its global routes, repairs hold in both modes and then the antennas, ahead of detailed routing. Run hold_stage tried it on the global-route database of run release_1_2, which is release 1.1's. It added 84 hold buffers and 10 slew repair cells and took hold from -0.109 to +0.108 ns at the slow corner and from -0.054 to +0.034 ns at the fast one (runs/hold_stage.rst).

In run slew_driver the macro pins arrived 0.27 to 0.40 ns before the latest sink at the slow corner and 0.11 to 0.22 ns at the fast one. The worst read setup was +0.403 ns, the least input hold +0.112 ns at the slow corner and +0.062 ns at the fast one, and the least write setup +5.023 ns (runs/release_44aeed1.rst).

Scan and clock gating
---------------------

Flip-flops are mux-D scan flops, stitched by location into chains of one clock domain each, of at most about 600 flops. No chain ends on a synchronizer's first stage. Clock gates take the scan enable on their test input, so every gated register shifts. Synthesis gives each enable one gate however far apart its registers lie, so the clock tree stage copies a gate whose registers span more than 600 um (half perimeter of their box) and gives each compact group of at least 8 registers its own copy beside it, on the same clock, enable and test enable. The scan ports stand in the RTL from the first synthesis with their outputs tied low, and the flow connects them.

Spare cells
-----------

From release 2.0 the block carries spare cells, so that a later change can be made in the metal layers alone. They stand in clusters on a grid of about 200 um over the standard-cell area, outside the macros' halos, the macro pin channels and the output queue's corridor, so that every logic cell outside the pin channels lies within about 150 um of a cluster. A cell in the middle of a lane's pin channel can lie up to about 300 um from the nearest grid cluster, on the macro read path, so each lane's pin channel and the output queue's channel get a small cluster of gates at their middle as well.

A grid cluster holds the cells that the counter clear of release 1.2 used most, in the kit's smallest drives:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 1, or 4 in the register file's area
     - mux-D scan flop with reset
   * - ``sg13g2_mux2_1``
     - 2
     - 2-input multiplexer
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     -
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - and-or-invert, or-and-invert
   * - ``sg13g2_xor2_1``
     - 1
     -
   * - ``sg13g2_inv_1``
     - 2
     -
   * - ``sg13g2_buf_2``
     - 1
     - buffer for a long new net
   * - ``sg13g2_antennanp``
     - 1
     - antenna diode, because a metal-only change can add none
   * - ``sg13g2_tielo``
     - as many as the ties need
     - at most 8 loads each, the fanout limit

A channel cluster holds the same gates without a flop. Every gate input is tied low by a tie cell of its own cluster, and every output is left open. Spare gates and ties are dont_touch, so that repair never removes or sizes them, and every spare is placed at insertion and locked there.

A spare flop takes the domain of the logic around its cluster: ``clk_fab`` where at least 8 registers of that domain lie within 100 um of the cluster's centre (the register file's area), ``clk_dl`` where 8 of that domain do (beside the downlink logic), and ``clk_core`` where 8 of that domain do. A cluster with fewer registers around it holds gates only, because a flop there would have no clock leaf within reach. Its clock pin, D and SCD are tied low, and it is in no scan chain. Its scan enable is on the scan-enable tree and its reset on its domain's reset tree from the start, because a metal-only change can add no buffer where those trees' nets are full. The flops are not dont_touch, because a dont_touch flop stops the tree builders when they move its reset or scan enable onto a new branch.

Every cell of a cluster is named under the prefix ``spare_`` with its cluster's grid position and its role, for example ``spare_c03_r07_nand_1`` in the grid cluster of column 3 and row 7, counted from the south-west, or ``spare_lane2_xor_0`` in lane 2's pin channel. The insertion stage writes the clusters, their cells and places to spare map ``spares.json`` in the build folder. Scan stitching and the floorplan check pass over the prefix, and so does the flow's constraint check, which accepts a spare flop's tied clock pin as the only unclocked register pin.

Using a spare flop
~~~~~~~~~~~~~~~~~~

A metal-only change that needs a flop takes the spare of its domain nearest to the logic, cuts its ties to D and SCD and connects the new logic, and moves its clock pin from the tie to a clock leaf of the same domain. Every leaf is built with at most 7 sinks, one under the fanout limit, so every leaf has room for one more. The leaf must lie within the tree's stray distance of 100 um of the flop and on its side of every macro, and must be ungated for a free-running register or behind the matching clock gate for one that follows an enable. Only about one leaf in ten is ungated, so some spare flops have no ungated leaf within 100 um (24 of 74 in run release_2_1). Such a flop can serve a register that follows the enable of a nearby gate, and a free-running register there needs a longer clock wire, whose slew and skew must then be timed. The spare check reports the nearest ungated leaf of every flop. The flop's scan input stays tied, so the new flop shifts nothing, and the scan shift simulation of the changed design must still pass. Its reset and scan enable need no change.

The spare check on the final database lists every cluster and its cells, and fails where a spare was removed, sized, moved or connected beyond its ties and trees. For each spare flop it names the nearest leaf of its domain with room, gated or ungated, and the nearest ungated one, and estimates the flop's clock-pin slew at the typical corner on that leaf, from placement wires, against sign-off's 150 ps. It fails where a flop has no leaf of its domain with room within 100 um, or where the estimate is over the limit.

RTL freeze
----------

The RTL is frozen at commit e660929, and the outline above is fixed with it. A later RTL change needs a reason from a report, a review finding, a failing test or a change request of function, and each such change is listed here with its reason.

When a change is laid out as an ECO on a release's routed database, no stage before the ECO runs again on the new RTL. The frozen design's RTL and scripts stay as they are, so that make still rebuilds the release's database. The RTL change and the testbench and reference model changes that go with it are kept as patches in eco/, which make applies to a copy under build/. The ECO itself is a script on the rebuilt database. It has its own sign-off configuration, with the same locked limits, a ``[frozen]`` table whose start is the release's rebuilt layout, and targets of its own.

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Reason
     - How it is made
   * - 1.2
     - counter clear: register ``CLEAR`` at 0x018, ``ID`` 0xEFC00002 (see `Counter clear`_)
     - a change request of the instrument's software, which must clear the core status counters at the start of an observation without a core reset, because a core reset drops the frames in flight
     - ECO on the routed database of release 1.1 (commit dc6306b), with the RTL change as a patch on rtl/efc_regs.sv and patches for the testbench and the reference model, at commit 0250160
   * - 2.0
     - release 1.2's RTL with its patch folded in, and four mends: the register file records an address phase only at an edge with ``ahb_hready`` high; the fabric side's synchronizers of the core's levels (configuration acknowledge and valid, core out of reset, snapshot acknowledge) have no fabric reset; the core loads the injection fields only from a copy that arms an injection; a lane closes at one edge every frame whose grace has run out, two at most
     - failing tests on the RTL of release 1.2: an IDLE or BUSY data phase held through a fabric reset got the two-cycle ERROR; a core register read in the first cycles after a fabric reset got ERROR while the core ran; the default configuration after a fabric reset changed the lane and bits of an armed injection; with ``LANE_GRACE`` = 0 the second frame due at one catch-up edge closed an edge late and took a transfer of the next frame
     - the base-layer respin with spare cells (see `Release 2.0`_), laid out afresh from this RTL by the flow of release 1.1 from synthesis, with the spare cells and the hold stage
   * - 2.1
     - a lane takes a new arming of an injection in the cycle in which the core loads the injection fields, so that every bucket write applies the lane and bits of the arming that it acts for
     - failing test on the RTL of release 2.0: an ``INJECT`` write that armed lane 0 again while its injection was armed, reaching the core one cycle before a bucket write of that lane, flipped the new bits under the earlier arming and then armed the lane again, so two events were injected
     - laid out afresh from this RTL by the flow of release 2.0, from synthesis

Counter clear
-------------

Release 1.2 adds a clear of the core status counters. A write to ``CLEAR`` arms the clear of chosen counter pairs, and the core clears them in the cycle in which it takes the configuration. A count in that cycle becomes the counter's new value, so the counter itself loses no count across a clear. ``PROGRESS`` holds frame numbers and is not cleared, the configuration fields travel unchanged with a clear, and a core reset still clears every counter. The register and the outcome at each point of the handshake, around either reset as well, are given in the Gienah-EFC interface description, sections Registers and Where requests meet.

A clear is tied neither to frames nor to reads. A frame's counts are made while the lanes fill it and while it is drained, so a clear taken during that time splits them, and the counters then no longer match that frame's trailers. There is no read-and-clear, so counts made between the last read and the take appear in neither reading. The Gienah-EFC interface description, section Clears, frames and reads, gives the order of use that keeps this harmless: read, then write ``CLEAR`` and wait until ``STATE`` bit 0 reads 0, and clear while no frame is in flight where every count matters.

The armed bits are a field of the working copy of the configuration and go to the core in the held copy, as an armed injection does. They leave the working copy in the cycle in which the held copy loads, so a clear already loaded into the held copy is never loaded again, and every load, including the one after a reset, carries only the clears armed since the previous load. After a fabric reset that load is the default configuration, which carries no clear. A core reset does not touch the held copy, and the core takes it as it stands when the core leaves reset. If the core had taken that copy before the reset and the acknowledge had not yet reached the fabric side's synchronizer, the request is still high, and the core takes the same copy, clear included, a second time, as it does with an armed injection. A clear written while the core is in reset is carried by a transfer after the reset. The core takes the armed bits in the same cycle as the other fields. No clock crossing is added for them. The held copy changes only while request and acknowledge are both low, and the core reads it only after the synchronized request, so its six new bits are qualified in the same way as the rest of it, and the existing bound from the held copy to ``clk_core`` covers their paths to the counters. The field stands above the others, so that the other bits of the held copy keep their numbers.

ECO of release 1.2
~~~~~~~~~~~~~~~~~~

Release 1.2 is the layout that the ECO made from the routed database of release 1.1. At its commit 0250160 the RTL and scripts of release 1.1 stand unchanged, so make rebuilds that database from them and checks it against the digests of release 1.1's final DEF and netlist, its cell count, wire length, setup and hold before the ECO starts. The ECO's stages, patches and sign-off configuration, which holds the locked limits and names release 1.1's rebuilt layout as the start in its ``[frozen]`` table, stay at that commit.

The patch follows from the way synthesis built release 1.1. Synthesis gates the clock of every group of 16 or more flops that share an enable, so each counter sits behind a clock gate enabled by its count pulse, and the held copy sits behind the gate enabled by the held load. A counter must load in the take cycle even without a count, so the clear goes to the D pins of the eleven counters and to the enables of their gates. The enable of the read data register's gate takes the new register too, because a read of 0x018 now loads zero where release 1.1 gave ERROR, and the two low bits of the read data register take a read of ``ID``, whose value changes. The bus decode of 0x018 and of ``ID`` is new logic, and the responses and the write phase take it at their D pins.

The twelve new flops, six armed bits in the working copy and six in the held copy, are mux-D scan flops. Each hangs on an existing leaf of its own clock gate, or of its clock where it has no gate, within 100 um of the leaf buffer and within the clock fanout limit of 8, and it is stitched into the nearest scan chain of its domain. No clock buffer is added. Every cell of release 1.1 keeps its place and size, and only the nets whose pins changed are routed again, never a clock-trunk net. The worst clock-pin slew at the typical corner is 147 ps in release 1.1, so one more flop on a leaf can be enough to take it past 150 ps.

.. list-table::
   :header-rows: 1

   * - Target of the ECO
     - Limit
   * - Setup at the slow corner, with the aging derate
     - +0.15 ns or more
   * - Hold at the slow and fast corners
     - above 0
   * - Clock-pin slew at the typical corner
     - at most 150 ps
   * - Cells added and removed
     - about 300, about 0.5% of release 1.1's 53,558 (the 176 D pins of the counters each take the clear)
   * - Cells of release 1.1 moved or resized
     - none
   * - Drain of a full frame
     - unchanged from release 1.1 (1,073 cycles)

Every other limit of this specification applies to release 1.2 as it did to release 1.1.

Release 2.0
-----------

Release 2.0 is a base-layer respin. It carries release 1.2's function with the four mends listed under `RTL freeze`_, laid out afresh from synthesis by the flow of release 1.1 with the spare cells above, and it is signed off as the level ``gienah_efc`` under the same locked limits and the outline of release 1.0, with no ``[frozen]`` table because every cell is placed anew. Two known weaknesses of the flow are fixed at their cause in the same respin, because the clock tree and the hold repair are rebuilt anyway.

First, the leaf balancing at global routing used to follow that stage's hold repair, and the hold that its delay cells moved was left to the repair on the routed database. The balanced database is now saved, and a stage of its own repairs hold on it (see `Macro clocks`_).

Second, the clock-pin slew at the typical corner was 147 ps against sign-off's 150 ps in releases 1.1 and 1.2, at ``u_out_queue.launch_address[2]``, whose leaf buffer stood across a macro from its registers. The tree stage now keeps every leaf on one side of each macro, as described under `Clock tree and power grid`_.

.. list-table::
   :header-rows: 1

   * - Target of release 2.0
     - Limit
   * - Sign-off
     - SIGNOFF PASS with the lock applying, and every own check passing, the clock-trunk and spare checks among them
   * - Setup at the slow corner, with the aging derate
     - +0.15 ns or more
   * - Hold at both corners in both modes
     - above 0
   * - Clock slew at every pin of the trees
     - at most 0.4 ns
   * - Clock-pin slew at the typical corner
     - at most 140 ps as built, against sign-off's 150 ps
   * - Drain of a full frame
     - 1,073 cycles, as release 1.2
   * - Spare cells
     - about 2% of the placed cells, every spare flop with a leaf of its domain with room within 100 um, and the routed utilization inside the check's 57%

Release 2.1
-----------

Release 2.1 carries release 2.0's function with the mend of the injection arming listed under `RTL freeze`_. The mend changes a few gates in each lane and adds no register. It is laid out afresh from synthesis by the flow of release 2.0, with new spare cells, rather than as a metal-only change on release 2.0's routed database, so every mask changes. It is signed off as the level ``gienah_efc`` under the same locked limits and outline, and the targets of release 2.0 apply to it.
