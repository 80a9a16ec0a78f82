Gienah-EFC interface
====================

This is what Gienah-EFC shows at its ports and registers. It is written so that you can verify the block from it. The function behind it is given in the Gienah-EFC specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 140 MHz
   * - ``clk_fab``
     - in
     - 1
     -
     - fabric clock, 66 MHz
   * - ``clk_dl``
     - in
     - 1
     -
     - downlink clock, 40 MHz
   * - ``rst_core_n``, ``rst_fab_n``, ``rst_dl_n``
     - in
     - 1 each
     - asynchronous
     - active-low resets of the three domains, at least 250 ns long
   * - ``laneK_valid``
     - in
     - 1
     - ``clk_core``
     - lane K (0 to 3) offers a transfer
   * - ``laneK_data``
     - in
     - 40
     - ``clk_core``
     - row [39:30], column [29:20], intensity [19:8], background [7:0]
   * - ``laneK_eof``
     - in
     - 1
     - ``clk_core``
     - the transfer is an end-of-frame marker; its data is ignored
   * - ``laneK_ready``
     - out
     - 1
     - ``clk_core``
     - lane K accepts a transfer; driven by a flop
   * - ``tc_time``
     - in
     - 32
     - ``clk_core``
     - time code, sampled in the strobe's cycle
   * - ``tc_strobe``
     - in
     - 1
     - ``clk_core``
     - frame strobe; a rising edge is one strobe
   * - ``ahb_*``
     - in and out
     -
     - ``clk_fab``
     - AHB-Lite slave (``hsel``, ``haddr[11:0]``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready`` in; ``hrdata``, ``hreadyout``, ``hresp`` out)
   * - ``dl_valid``, ``dl_data``, ``dl_last``
     - out
     - 1, 32, 1
     - ``clk_dl``
     - downlink word stream; ``dl_last`` marks a frame's final word; driven by flops
   * - ``dl_ready``
     - in
     - 1
     - ``clk_dl``
     - downlink accepts the word
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in function
     - scan shift enable and test mode; both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS`` each
     - any, in shift
     - scan chain ends; ``scan_out`` is low in functional operation

Every output is driven by a flop, except ``scan_out`` in shift. The block accepts nothing while the logic behind a port is in reset: ``laneK_ready`` and ``dl_valid`` are low, and ``ahb_hreadyout`` is low.

Event lanes
-----------

A transfer takes place at a rising edge of ``clk_core`` where ``laneK_valid`` and ``laneK_ready`` are both high. The source may raise valid at any time and must hold valid and data until the transfer. ``laneK_ready`` is low whenever the lane FIFO, with the transfers in flight, could fill: while the writer waits for a bank, and for a cycle after a forced close at full rate. It can fall without a transfer.

``laneK_ready`` is low while the core is in reset. It is low at the first three rising ``clk_core`` edges after ``rst_core_n`` rises, so the first transfer can take place at the fourth.

The frame of a transfer is decided by the strobes taken at or before the edge at which it is accepted:

* a strobe taken at edge E (``tc_strobe`` sampled high at E and low at the edge before) opens the new frame for transfers accepted at E and later, in every lane that is closed;
* a lane still open on the previous frame keeps it for ``LANE_GRACE`` ready-high edges counted from E, then closes it by force and opens the new frame;
* a lane that closes frame n opens frame n+1 in the next cycle if strobe n+1 has been taken;
* a marker accepted at the same edge as a strobe closes the lane's open frame first, and the lane then opens the new frame;
* a marker accepted at the strobe's edge by a closed lane is an early marker, and the lane opens the new frame;
* events accepted while the lane is closed are discarded, and markers accepted then are early markers.

Strobes are taken only after the core holds a configuration, which is at most 2 us after the last reset ends while ``clk_fab`` runs. Earlier strobes are ignored and not counted. A strobe is skipped, with no frame opened and no frame number used, when four frames are already waiting for their drain to start. Strobes must be at least 16 ``clk_core`` cycles apart.

Merge order across lanes is row first, then column. Two events with equal row and column from different lanes leave in lane order, lane 0 first.

Downlink
--------

A word is transferred at a rising edge of ``clk_dl`` where ``dl_valid`` and ``dl_ready`` are both high. ``dl_valid`` stays high with the same word until it is taken. Frames leave whole and in frame order, except around a reset as described below. A frame is 6 to 256 words, and ``dl_last`` is high on its final word.

Frame format and event code
---------------------------

Each frame starts with the sync word 0x1ACFFC1D and carries three header words, the event words and three trailer words, as given in the specification under Frame format. To decode the events, read the code parameters from H1 and decode exactly the number of kept events given in T0. The rest of the last event word is zero padding.

Registers
---------

The registers are 32 bits wide at word addresses. Only 32-bit transfers (``hsize`` = 2) to mapped addresses are accepted. ``hburst`` and ``hprot`` are ignored, so a burst is taken as single transfers. IDLE and BUSY transfers get a zero-wait OKAY response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - read
     - 0xEFC00002
     - block identifier
   * - 0x004
     - ``CODE``
     - read and write
     - 0x00004321
     - [2:0] ``K_ROW``, [6:4] ``K_COL``, [11:8] ``K_RICE``, [15:12] ``BIN_SHIFT``; other bits read as zero
   * - 0x008
     - ``BUDGET``
     - read and write
     - 0x00000400
     - [10:0] ``EVENT_BUDGET``, the most events a frame keeps
   * - 0x00C
     - ``GRACE``
     - read and write
     - 0x00000040
     - [15:0] ``LANE_GRACE``, ready-high cycles a late marker is waited for
   * - 0x010
     - ``INJECT``
     - read and write
     - 0x00000000
     - [1:0] lane, [13:8] first bit, [21:16] second bit, [24] flip the second bit too; writing bit 31 as 1 arms one injection (bit 31 reads as zero); a second bit equal to the first flips that bit once
   * - 0x014
     - ``STATE``
     - read
     - 0x00000000
     - [0] a configuration transfer to the core is pending, [1] the core is out of reset
   * - 0x018
     - ``CLEAR``
     - write, reads zero
     - 0x00000000
     - writing a bit as 1 arms the clear of a register's counters: [0] ``FRAMES``, [1] ``ECC``, [2] ``LOSS``, [3] ``MARKERS``, [4] ``INGRESS``, [5] ``DISCARDED``; bits [31:6] are ignored
   * - 0x040
     - ``FRAMES``
     - read, core
     - 0
     - [15:0] frames sent to the queue, [31:16] strobes skipped
   * - 0x044
     - ``ECC``
     - read, core
     - 0
     - [15:0] corrected words, [31:16] uncorrectable words
   * - 0x048
     - ``LOSS``
     - read, core
     - 0
     - [15:0] events dropped by the throttle, [31:16] events dropped by truncation
   * - 0x04C
     - ``MARKERS``
     - read, core
     - 0
     - [15:0] forced closes, [31:16] early markers
   * - 0x050
     - ``INGRESS``
     - read, core
     - 0
     - [15:0] order errors, [31:16] overflow drops (257th and later events)
   * - 0x054
     - ``DISCARDED``
     - read, core
     - 0
     - [15:0] events discarded while their lane was closed
   * - 0x058
     - ``PROGRESS``
     - read, core
     - 0
     - [15:0] number of the latest frame whose strobe was taken, [31:16] number of the next frame whose drain has not started

This description is of release 2.0, which reads ``ID`` as 0xEFC00002 as release 1.2 does. Release 1.2 added ``CLEAR``. Releases 1.0 and 1.1 read ``ID`` as 0xEFC00001 and have no ``CLEAR``, so they answer 0x018 with ERROR like any unmapped address. Read ``ID`` before you use ``CLEAR`` on a block whose release you do not know.

``K_RICE`` and ``BIN_SHIFT`` written above 11 are stored as 11. ``EVENT_BUDGET`` is taken from bits [10:0] of the written word, and a value above 1,024 is stored as 1,024. In ``INJECT`` a bit number of 48 or more flips nothing. The lane and bits of an injection are those held when the arming write reaches the core. A later write that arms nothing changes no armed injection, and one that arms again replaces it. ``LANE_GRACE`` is taken when a grace period starts. Bits 39:0 of a bucket word are the event and bits 47:40 its check bits, so one flipped bit is corrected and two are uncorrectable.

The counters behind the ``read, core`` registers are 16 bits and saturate at 0xFFFF. A core reset clears all of them, and ``CLEAR`` clears the pairs that you choose (see `Counter clear`_). Counts of several lanes in one cycle are all added.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - read of ``ID`` to ``CLEAR``, write of ``CODE`` to ``INJECT`` or of ``CLEAR``
     - OKAY, no wait state
   * - read of 0x040 to 0x058 with the core out of reset
     - ``ahb_hreadyout`` low for the snapshot (about 10 ``clk_fab`` cycles), then OKAY with the word
   * - read of 0x040 to 0x058 with the core in reset, or a core reset during the snapshot
     - ERROR
   * - read or write of an unmapped address (0x01C among them) or an unaligned one, write to a read-only register, ``hsize`` other than 2
     - ERROR, no write
   * - a transfer to this slave whose address phase ended while ``rst_fab_n`` was asserted or in the two ``clk_fab`` cycles after it rose
     - ERROR, given in the first two cycles after the slave leaves reset

The record of the last address phase is a flop without reset. At the first power-up, if ``ahb_hready`` stays low through the whole reset (a bus with this slave alone), its start value is unknown and the slave can give one ERROR response on the idle bus right after the reset, which no transfer receives. An address phase to this slave that ends while ``rst_fab_n`` is low gets the ERROR after the reset. One that the reset holds, because ``ahb_hready`` is low at its edge, ends after the reset and is handled normally.

An ERROR response is the usual two cycles, ``ahb_hresp`` high with ``ahb_hreadyout`` low and then high. Write data is taken in the data phase. A read returns the register's value including a write whose data phase ends with the read's address phase, so a read that directly follows a write to the same register returns the value as stored, with clamped fields clamped. ``CLEAR`` and bit 31 of ``INJECT`` are the exceptions. They read as zero whatever was written, so a read never shows an armed clear or injection. ``STATE`` bit 0 reads as 1 directly after a configuration write or a ``CLEAR`` write. The core registers return the core's value at the snapshot.

The core is seen out of reset by the fabric side about 4 ``clk_fab`` cycles after ``rst_core_n`` rises, and seen in reset about 3 ``clk_fab`` cycles after it falls. A core register read whose address phase ends inside either window can get either outcome. A core reset that falls in the last two ``clk_fab`` cycles of a snapshot can also let the read end with OKAY and the word taken before the reset.

A configuration write is in effect for every frame whose strobe comes at least 2 us after the write's data phase. ``STATE`` bit 0 shows whether a transfer is still pending. An armed injection acts on the first event that the chosen lane stores after the configuration has reached the core.

Counter clear
~~~~~~~~~~~~~

A write to ``CLEAR`` arms the clear of every register whose bit is 1, with both of its counters (``DISCARDED`` has one). A write whose bits [5:0] are all zero clears nothing. The armed bits go to the core with the configuration, as an armed injection does, so ``STATE`` bit 0 reads 1 from the write until the core has taken them and the fabric side has seen the acknowledge. Bits armed by several writes accumulate while a transfer is in flight and go together with the next one.

The core clears the chosen counters in the cycle in which it takes the configuration. The count of that cycle is kept, so the counter restarts at that cycle's count, zero if there is none, and the counter itself loses no count across a clear. A saturated counter restarts in the same way. ``PROGRESS`` holds frame numbers and is not cleared. The configuration fields travel unchanged with a clear, so a frame opened after it is coded exactly as before.

The armed bits leave the working copy in the cycle in which the held copy loads, so each load carries only the clears armed since the previous one, and a clear that has been loaded is never loaded again. This holds across both resets. After a fabric reset the first copy loaded is the default configuration, with no clear. A core reset leaves the held copy as it is, and the core takes it as it stands when the core leaves reset. That is either the transfer that was in flight at the reset or a copy loaded during the reset. If the core took the transfer in flight just before the reset and the acknowledge had not yet reached the fabric side's synchronizer, the core takes the same copy a second time, so its clear acts twice, as an armed injection in it does. A ``CLEAR`` write made while the core is in reset goes to the core with a transfer after the reset. The outcome at each point of the handshake is given under `Where requests meet`_.

Clears, frames and reads
~~~~~~~~~~~~~~~~~~~~~~~~

A clear is not aligned to frames. The counts in ``ECC`` and ``LOSS`` and the frames sent are made while a frame is drained, and those in ``MARKERS`` and ``INGRESS`` while the lanes fill it. A clear taken while a frame is being filled or drained splits that frame's counts, and the counters then no longer match the trailers of that frame. For example, after a clear of ``LOSS`` during the drain of frame n, ``LOSS`` holds only the throttle drops of frame n after the take, while T0 of frame n counts all of them, so ``LOSS`` is no longer the sum of T0[15:0] of the frames received since the clear. ``ECC`` is split against the error count in T1 in the same way.

There is no read-and-clear either. Counts made between your last read of a register and the take appear in neither reading.

To start counting at a clear, read the core registers whose counts you want to keep, write ``CLEAR``, and then wait until ``STATE`` bit 0 reads 0 before you read the new counts. A read made while the clear is still pending can return the count from before it or after it. If you compare the counters with the trailers, or cannot lose the counts made between the read and the take, clear while no frame is in flight, that is before the first strobe of an observation and after the last frame of the previous one has left the downlink.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - events with equal (row, column) on two lanes
     - both are kept or dropped by their own bins and leave in lane order, lower lane first; the second has a column difference of zero
   * - a marker and a strobe at the same edge on one lane
     - the marker closes the open frame, then the strobe opens the new one
   * - a configuration write while a frame opens
     - the frame uses the configuration that the core held at the strobe's edge; the write applies from the first strobe after it reaches the core
   * - an AHB read of a core register while its snapshot is in flight
     - cannot happen, because the bus waits on ``ahb_hreadyout``; the next transfer's address phase is held by the master
   * - the queue full and the code FIFO almost full together
     - one stall, released when both have cleared
   * - a lane transfer in the first cycle after ``rst_core_n`` ends
     - not accepted, because ready is low at the first three rising edges after the reset (see `Event lanes`_)
   * - an AHB access in the first cycle after ``rst_fab_n`` rises, with ``ahb_hready`` driven by this slave's ``ahb_hreadyout`` (a bus with this slave alone, or this slave's data phase before the reset)
     - the address phase is held while ``ahb_hreadyout`` is low and ends once the slave has left reset, so the access is handled as at any other time (OKAY for a valid access). A ``CLEAR`` write made this way acts, with the transfer after the default configuration.
   * - an AHB access in the first cycle after ``rst_fab_n`` rises, with ``ahb_hready`` high from another slave or an idle bus
     - the address phase ends while the logic is still in reset, so the address is lost and the access gets ERROR with nothing written. This holds for every address phase that ends in the two ``clk_fab`` cycles after ``rst_fab_n`` rises, and one that ends later is handled normally.
   * - ``dl_ready`` in the first cycle after ``rst_dl_n`` ends
     - no word is offered until the downlink side has taken a handed bank
   * - a core reset while a bank is handed
     - the frame is dropped if the downlink side has not yet taken the bank, and sent whole if it has
   * - a downlink reset while one bank is being read and the other is handed
     - the frame being read is dropped, and the handed one is sent next; two banks handed during the reset leave older first
   * - a count in the cycle in which the core takes a clear of its counter
     - the count is kept, and the counter holds that cycle's count after the clear
   * - a snapshot in the cycle in which the core takes a clear
     - the word holds the counts from before the clear
   * - a ``CLEAR`` write and a configuration write before the next load of the held copy
     - both go in one transfer: the counters clear when the core takes it, and the configuration applies from the first strobe after that
   * - two ``CLEAR`` writes before the next load of the held copy
     - their bits accumulate and the chosen counters clear together, in one transfer
   * - a ``CLEAR`` write whose data phase falls in the cycle in which the held copy loads (for example the second of two writes on consecutive cycles with no transfer in flight)
     - the write stays armed and goes with the next transfer
   * - a clear and an injection armed before the same load
     - both act when the core takes the transfer; the injected error is counted in ``ECC`` when its word is read, after the clear, so its count is kept
   * - a fabric reset while a clear is armed and not yet in the held copy
     - the clear is dropped
   * - a fabric reset while a clear is in the held copy and the core has not taken it
     - the clear acts if its request had already reached the core's synchronizer, which it does within about one core cycle of the held copy's load, and is dropped otherwise; either every chosen counter is cleared or none is
   * - a fabric reset after the core has taken a clear
     - the clear has acted
   * - a fabric reset while the core holds an armed injection
     - the injection stays armed with its own lane and bits and acts on the chosen lane's next stored event; one armed and not yet in the held copy is dropped
   * - the configuration sent after a fabric reset
     - the default configuration, with no clear, because the working copy returns to its defaults. A ``CLEAR`` write accepted after the reset goes with a later transfer.
   * - the held copy that the core takes after a core reset
     - the copy as it stands when the core leaves reset. That is the transfer in flight at the reset, which the core can take a second time (see below), or a copy loaded during the reset, which carries only the clears armed since the load before it. A clear that was loaded before is never loaded again.
   * - a core reset while a clear is armed and not yet in the held copy
     - the reset clears every counter; the clear goes to the core behind any transfer in flight and acts when the core takes it after the reset
   * - a ``CLEAR`` write while the core is in reset
     - OKAY. The clear acts once, after the reset. It goes with the first transfer after the reset if its data phase ended before the fabric side loaded the held copy during the reset (about three ``clk_fab`` cycles after ``rst_core_n`` falls, with no transfer in flight), and with the next one otherwise.
   * - a core reset while a clear is in the held copy and the core has not taken it
     - the core takes it three ``clk_core`` cycles after its logic leaves reset. The counters are already zero, so the clear removes only counts of those cycles, which can only be discarded events and early markers, because no strobe is taken before the core holds a configuration.
   * - a core reset that asserts after the core has taken a clear and before the first rising ``clk_fab`` edge after the take, at which the fabric side's synchronizer captures the acknowledge
     - the request is still high when the core leaves reset, so the core takes the same held copy again. The clear acts a second time, with the same outcome as in the row above, and an injection armed in that copy is armed again.
   * - a core reset that asserts after that ``clk_fab`` edge
     - the clear has acted once. The fabric side sees the acknowledge and drops the request, and the copy that it loads during the reset carries only the clears armed since the clear's load. A reset that asserts at that edge can give either outcome.
