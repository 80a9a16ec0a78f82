Gienah-EFC integration notes
============================

Gienah-EFC is delivered to the processing ASIC's top level as one hard block, ``gienah_efc``, in IHP SG13G2. It contains ten SRAM macros, runs on three asynchronous clocks and is powered through TopMetal1 stripes that your TopMetal2 grid joins from above. These notes give what you need to place, power, clock and time it, and its register map. The function is given in the Gienah-EFC specification, and the ports and registers in the Gienah-EFC interface description (sections Ports and Registers).

Release 1.2 added the register ``CLEAR`` (see Registers) by an ECO on the routed layout of release 1.1, with the same ports and outline. Release 2.0 keeps release 1.2's ports, registers and outline, mends four corner cases of the register file and the lanes (the Gienah-EFC specification, section RTL freeze), and lays the block out afresh with spare cells for later metal-only changes (see Spare cells). Release 2.1 keeps release 2.0's ports, registers and outline, mends the arming of an injection in the lanes (the same section), and is laid out afresh. The figures of the layout below come from run release_2_1, the ``make signoff`` run of a clean checkout of commit 24a3ae4 that made release 2.1, where they name no other run.

Views
-----

``make views`` writes the views into build/gienah_efc/views/ from the final database of the same build.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``gienah_efc.gds``
     - the layout with the SRAM macros merged
   * - ``gienah_efc.lef``
     - the abstract, with the supply pins (VDD, VSS) on TopMetal1 and nothing on TopMetal2
   * - ``gienah_efc.v``
     - the netlist without fill cells
   * - ``gienah_efc_pg.v``
     - the netlist with supply pins on every cell, for the chip's LVS
   * - ``gienah_efc_slow_1p08V_125C.spef``, ``gienah_efc_fast_1p32V_m40C.spef``
     - parasitics extracted with the kit's OpenRCX rules and via resistances, with the capacitance at 1.12 times nominal at the slow corner (maximum) and 0.88 times at the fast corner (minimum), as sign-off extracts its corners
   * - ``gienah_efc_func.sdc``, ``gienah_efc_shift.sdc``
     - the constraints of each mode as written out whole by the timer, with no sourced file, the clocks propagated and the aging derate included
   * - ``gienah_efc_slow_1p08V_125C.lib``, ``gienah_efc_fast_1p32V_m40C.lib``
     - timing models, each written in a session with its corner alone, from the func constraints without driving cells or port delays, with the block's derates in the inputs' setup and hold arcs
   * - ``reports/timing_func_slow.rpt``, ``reports/timing_func_fast.rpt``, ``reports/timing_shift_slow.rpt``, ``reports/timing_shift_fast.rpt``
     - setup and hold summaries per clock group and the worst paths of each, with the derate of every arc shown
   * - ``gienah_efc_clock_trunks.rpt``
     - the clock-trunk report of the final layout
   * - ``gienah_efc_scan_chains.json``
     - the scan chains, each with its clock and its flops
   * - ``MANIFEST.txt``
     - every file with the commit and run that made it

The timing models leave out the drivers that the constraints put on the ports, because your timer adds your own driver's delay at each pin and would count it twice. On a clock port that delay would enter every arc, and hold at the chip would read better than it is. Each input arc is a single value, taken with an ideal edge at the pin, so that with a driver's slow edge at the pin the block's first stages take a little longer than the model says. At the slow corner this reads an input's setup up to 0.03 ns smaller and its hold up to 0.02 ns larger than the block's own timing with an ``sg13g2_buf_4`` driver (run release_2_1, scripts/liberty_compare.tcl).

The clock-to-output arcs carry no derate, and your timer derates them as cell delays. The clock tree arcs give the insertion delay without derate, and the derated figures are in the table under Clocks. The inputs' setup and hold arcs are checks, which a timer does not derate, so they already hold the block's derates (1.10 and 0.95 on cells, 1.05 and 0.95 on nets). Do not put a check derate on the block's cell. Without this the slow model read an input's setup up to 0.41 ns and its hold up to 0.23 ns smaller than the block's own timing (runs/liberty_views.rst). Each output has one arc from the clock, written from its latest launch path. The supply pins are pg_pin groups, VDD as primary power at the corner's supply in the voltage map (1.08 V slow, 1.32 V fast) and VSS as primary ground at 0 V, and every signal pin and bus names VDD as its related power pin and VSS as its related ground pin. The views of release 1.0 have the supply pins as plain pins.

Each mode's constraints name one reference register for each clock's port budgets, the one nearest the mean arrival at both corners. Sign-off chooses it at each corner alone, so the view's constraints can differ from sign-off's by a few ps at a port. In release 1.0 the worst input hold at the fast corner read 0.032 ns in the view's report against 0.034 ns in sign-off. In releases 1.1 and 1.2 the worst hold at the fast corner lies between two registers and reads +0.060 ns in both. In release 2.0 it was +0.059 ns in sign-off, from ``lane0_data[22]`` to its port register, and in release 2.1 it is +0.060 ns, between two registers.

Outline and pins
----------------

The block is 1,668.48 um wide and 2,313.36 um tall (3.860 mm2), with its origin at the lower-left corner. The core is inset by 14.88 um east and west and by 11.34 um north and south. Signal wires are on Metal2 to Metal5. The abstract obstructs Metal1 to TopMetal1 over the whole outline and has no shape on TopMetal2, so you can route over the block on TopMetal2 only. The GDS of run release_2_1 holds no shape on TopMetal2 or TopVia2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Pin centres (um)
   * - north
     - Metal2
     - ``clk_fab``
     - x 452.64
   * - north
     - Metal2
     - ``ahb_*``, ``tc_*``, ``rst_core_n``, ``rst_fab_n``, ``rst_dl_n``
     - x 742.08 to 864.96
   * - north
     - Metal2
     - ``clk_core``
     - x 885.60
   * - east
     - Metal3
     - ``dl_valid``, ``dl_data``, ``dl_last``, ``dl_ready``
     - y 1,943.76 to 1,972.32
   * - east
     - Metal3
     - ``clk_dl``
     - y 2,119.74
   * - west
     - Metal3
     - lane 0 (``lane0_*``)
     - y 1,139.04 to 1,174.32
   * - west
     - Metal3
     - lane 1
     - y 1,014.72 to 1,050.00
   * - west
     - Metal3
     - lane 2
     - y 666.96 to 702.24
   * - west
     - Metal3
     - lane 3
     - y 320.04 to 355.32
   * - south
     - Metal2
     - ``scan_in``
     - x 15.36 to 39.36
   * - south
     - Metal2
     - ``scan_en``, ``test_mode``, ``scan_out``
     - x 820.80 to 846.72

Signal pins are 0.20 um wide and 0.72 um deep. The three clock pins are 0.80 um deep, so that each holds the minimum metal area where the block's clock trunk lands on it by a via stack.

Power
-----

The supply pins are TopMetal1 stripes, 3.2 um wide, that run from south to north. Each net has a stripe every 100 um, and the two nets alternate every 50 um:

* VSS has 17 stripes with their west edges at x = 33.28 + 100n um (n = 0 to 16), from y 10.71 um to 2,302.24 um (ten of them to 2,302.65 um).
* VDD has 16 stripes with their west edges at x = 83.28 + 100n um (n = 0 to 15), from y 11.12 um to 2,302.24 um, and two short ones at x 1,621.12 um east of the output queue macros (y 1,934.73 to 2,087.19 um and 2,153.97 to 2,302.24 um).

Join them from your TopMetal2 grid with straps that run east and west across the stripes, and place TopVia2 at every crossing of a strap with a stripe of its own net. TopVia2 is 0.90 um square at a spacing of 1.06 um, with 0.50 um of TopMetal1 and of TopMetal2 around it (SG13G2 Open Source Layout Rules, Rev. 0.4, section 5.24 TopVia2), so a 3.2 um stripe takes one column of vias at each crossing. Where a TopMetal2 line wider than 5.0 um runs beside another for more than 50 um, keep the two at least 5.0 um apart (rule TM2.bR, section 5.25 TopMetal2 of the same document). Elsewhere the minimum space is 2.0 um (TM2.b). TM2.bR is one of the kit's recommended rules. Its KLayout DRC deck checks it by default, but not with the recommended rules switched off and not in its precheck run.

The specification allows the block a static drop of 2% of the supply on each rail, counted from its TopMetal1 pins to its cells. Your grid's drop down to those pins comes on top. In run release_2_1 the sign-off IR analysis took the cell powers of the ``workload`` simulation, 34.3 mW in all (about 28.6 mA at 1.2 V), with ideal supplies on every TopMetal1 pin shape. It found a worst drop of 0.407% (4.88 mV) on VSS and 0.074% (0.88 mV) on VDD, so the block takes 0.41% of your budget against its limit of 2%. These figures are estimates, because the power was computed at the typical corner (1.20 V, 25 C) only.

Clocks
------

``clk_core`` runs at 140 MHz (7.142 ns), ``clk_fab`` at 66 MHz (15.151 ns) and ``clk_dl`` at 40 MHz (25.0 ns). The three are asynchronous to each other, and the block synchronizes every crossing between them. Each clock has its own tree inside the block, with an insertion delay of at most 3.0 ns and a skew of at most 0.6 ns in the specification. The table gives the insertion delay of each tree for your clock balancing, from the project's clock tree reports of run release_2_1 in mode func.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow min (ns)
     - Slow mean (ns)
     - Slow max (ns)
     - Fast min (ns)
     - Fast mean (ns)
     - Fast max (ns)
   * - ``clk_core``
     - 12,905 (10 macro pins)
     - 1.756
     - 1.997
     - 2.231
     - 0.750
     - 0.869
     - 0.995
   * - ``clk_fab``
     - 183
     - 1.076
     - 1.124
     - 1.178
     - 0.462
     - 0.486
     - 0.511
   * - ``clk_dl``
     - 99 (2 macro pins)
     - 0.828
     - 1.068
     - 1.180
     - 0.346
     - 0.453
     - 0.503

The figures are the latest rising arrivals at every flop and macro clock pin, counted from the clock edge at the clock port. They carry the late derate (1.10 on cells and 1.05 on nets) and the extracted parasitics of each corner. They also include the delay of the ``sg13g2_buf_8`` that the constraints put on each clock port. A timing session on release 1.2's final database without that driver gave arrivals about 0.09 ns earlier for ``clk_core`` and 0.03 ns earlier for the other two at the slow corner, and 0.02 and 0.01 ns earlier at the fast corner. Mode shift has the same trees and gives the same arrivals.

Port budgets
------------

The port budgets count from the mean clock arrival at the block's registers, not from the clock port. Each input and output delay is set against the clock pin of the register nearest its domain's mean arrival, which is taken midway between the early and the late arrival with the macros left out. An input delay is the time after the clock edge reaches the block's registers by which your data reaches the port. An output delay is the time that your logic takes from the port to its own capture, before the next edge at the block's registers. Every minimum input and output delay is 0.0 ns, so an input must not change before the edge reaches the block's registers, and an output changes no earlier than that.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``laneK_valid``, ``laneK_data``, ``laneK_eof``
     - ``clk_core``
     - 4.64
     -
   * - ``laneK_ready``
     - ``clk_core``
     -
     - 4.64
   * - ``tc_time``, ``tc_strobe``
     - ``clk_core``
     - 3.2
     -
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``
     - ``clk_fab``
     - 6.0
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``clk_fab``
     -
     - 6.0
   * - ``dl_ready``
     - ``clk_dl``
     - 12.5
     -
   * - ``dl_valid``, ``dl_data``, ``dl_last``
     - ``clk_dl``
     -
     - 12.5
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - half its period (3.571, 7.5755 or 12.5)
     - half its period
   * - ``rst_core_n``, ``rst_fab_n``, ``rst_dl_n``
     - their own domain
     - 0.0 (see Timing exceptions)
     -

In run release_2_1 the mean arrival that the budgets count from was 1.866 ns for ``clk_core``, 1.048 ns for ``clk_fab`` and 1.001 ns for ``clk_dl`` at the slow corner, and 0.813, 0.453 and 0.425 ns at the fast corner, counted like the insertion delays from the edge at the clock port. At the slow corner the registers at the data ports lie within 0.18 ns of that mean for ``clk_core``, 0.05 ns for ``clk_fab`` and 0.09 ns for ``clk_dl``. The figures are the sign-off command's mean clock arrivals and port skews of that run (group clocks). The macro clock pins arrive earlier than the registers (Gienah-EFC specification, section Macro clocks), so the earliest ``clk_core`` and ``clk_dl`` arrivals in the table are macro pins.

The constraints assume that an ``sg13g2_buf_4`` drives every input other than the clocks, that an ``sg13g2_buf_8`` drives every clock port and that every output drives 20 fF. The setup uncertainty is 3% of each period (0.215, 0.455 and 0.75 ns) and the hold uncertainty is 0.05 ns. Cell delays are derated by 1.10 late and 0.95 early, and net delays by 1.05 and 0.95, at both corners and in both modes, because an aged die must also meet hold.

Resets
------

Each domain has its own active-low reset (``rst_core_n``, ``rst_fab_n``, ``rst_dl_n``). A reset acts asynchronously when it falls and is released through a two-flop synchronizer of its domain, so the domain's logic leaves reset on the second rising clock edge after the pin rises. The resets therefore need no timing relation to the clocks. Hold each reset low for at least 250 ns, ten periods of ``clk_dl``, the slowest clock, with the clocks running. That covers the two-stage synchronizers of every domain that the reset must reach. In mode func the path from each reset pin to its synchronizer is bounded to 7.142 ns and removal is not checked (see Timing exceptions).

While a domain is in reset, its ports accept nothing. ``laneK_ready`` and ``dl_valid`` are low, and ``ahb_hreadyout`` is low, so no bus transfer completes. ``laneK_ready`` is low at the first three rising ``clk_core`` edges after ``rst_core_n`` rises (see the interface description, section Event lanes). An AHB-Lite access whose address phase ends while ``rst_fab_n`` is low or in the two ``clk_fab`` cycles after it rises gets an ERROR response. The core takes no frame strobe until it holds a configuration, at most 2 us after the last reset ends while ``clk_fab`` runs. The effects of one domain's reset on the others are given in the specification, section Resets, and the bus responses in the interface description, section Responses.

In run release_2_1 the project's reset check simulated the RTL of release 2.1 in four states with every clock running and a 300 ns reset, and found ``laneK_ready``, ``dl_valid``, ``dl_last``, ``ahb_hreadyout`` and ``ahb_hresp`` known at every rising edge of their clocks from 250 ns on (3,950 samples). The final netlist was not simulated for this.

Registers
---------

The block is an AHB-Lite slave on ``clk_fab`` with 32-bit registers at the addresses below, decoded on ``ahb_haddr[11:0]``. The fields, reset values and bus responses are given in the Gienah-EFC interface description, sections Registers and Responses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
   * - 0x000
     - ``ID``
     - read, 0xEFC00002
   * - 0x004
     - ``CODE``
     - read and write
   * - 0x008
     - ``BUDGET``
     - read and write
   * - 0x00C
     - ``GRACE``
     - read and write
   * - 0x010
     - ``INJECT``
     - read and write
   * - 0x014
     - ``STATE``
     - read
   * - 0x018
     - ``CLEAR``
     - write, reads zero
   * - 0x040
     - ``FRAMES``
     - read, core
   * - 0x044
     - ``ECC``
     - read, core
   * - 0x048
     - ``LOSS``
     - read, core
   * - 0x04C
     - ``MARKERS``
     - read, core
   * - 0x050
     - ``INGRESS``
     - read, core
   * - 0x054
     - ``DISCARDED``
     - read, core
   * - 0x058
     - ``PROGRESS``
     - read, core

Release 1.2 adds ``CLEAR``, with which your software clears chosen core status counters at the start of an observation without a core reset, and ``ID`` reads 0xEFC00002. Releases 1.0 and 1.1 read ``ID`` as 0xEFC00001 and answer 0x018 with ERROR.

Modes and scan
--------------

The block has two timed modes. In mode func ``scan_en`` and ``test_mode`` are held low, the scan multiplexers pass functional data and the reset synchronizers are in the path. Hold both low in functional operation. ``scan_out`` is then low, because each chain's end is gated by ``scan_en``.

In mode shift ``scan_en`` and ``test_mode`` are high. To shift the chains:

#. Raise ``test_mode`` and ``scan_en``.
#. Hold the three resets high. With ``test_mode`` high they bypass the synchronizers and reach the flops directly.
#. Clock every clock port at up to 20 MHz (50 ns).
#. Shift chain i from ``scan_in[i]`` to ``scan_out[i]``.

There are 26 chains. Chains 0 to 23 are on ``clk_core`` with 537 or 538 flops each, chain 24 is on ``clk_dl`` with 97 flops and chain 25 is on ``clk_fab`` with 183 flops. Every flop of the block is on a chain, and the clock gates take ``scan_en`` on their test input, so gated registers shift too. The scan chain view lists the flops of each chain. In mode shift every port has a budget of 20 ns in and out, counted from the mean arrival of its domain as in mode func, and the setup uncertainty is 1.5 ns.

Only these two modes are timed. A capture cycle (``scan_en`` low with ``test_mode`` high) is covered by neither set of constraints.

Spare cells
-----------

From release 2.0 the block carries spare cells for later changes in the metal layers alone. They stand in clusters on a grid of about 200 um, each with a mux-D scan flop with reset (four in the register file's area), two 2-input muxes, two nand2, two nor2, an and-or-invert and an or-and-invert gate, an xor2, two inverters, a buffer of drive 2, an antenna diode and its own tie cells, and in a small cluster of gates at the middle of each macro pin channel. Every spare input is tied low and every output left open. A spare flop's scan enable and reset are on their trees, its clock pin is tied low, and it is in no scan chain, so the scan chain view lists no spare. Their names begin with ``spare_`` and give the cluster's grid column and row or its channel (for example ``spare_c03_r07_nand_1``), and the build folder's spares.json maps every cluster and cell. The Gienah-EFC specification, section Spare cells, says how a change uses them.

In run release_2_1 there are 78 clusters with 1,403 cells and 74 flops (61 on ``clk_core``, 12 on ``clk_fab`` and 1 on ``clk_dl``), 2.5% of the 55,724 placed cells. 50 of the 74 flops have a clock leaf without a clock gate within 100 um. Release 2.1 was laid out afresh, so its spares are new cells and none of release 2.0's was used. The spares do not change the function, the ports or the timing at the ports.

Timing exceptions
-----------------

The constraints hold no ``set_clock_groups`` and no ``set_disable_timing``. Every crossing between the clocks is bounded by ``set_max_delay -ignore_clock_latency 7.142``, which is the core period, the shorter of the two periods at every crossing, counted without clock latency. A level then reaches its synchronizer, and held data its capture register, within one core cycle, well ahead of the two synchronizer cycles that qualify it. Hold is cut on the same paths, because the clocks have no phase relation.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - From
     - To
     - Reason
   * - func
     - ``set_case_analysis 0``
     - ``scan_en``, ``test_mode``
     -
     - the scan multiplexers pass functional data and the reset synchronizers are in the path
   * - shift
     - ``set_case_analysis 1``
     - ``scan_en``, ``test_mode``
     -
     - every flop takes its scan input and the tester drives the resets directly
   * - func
     - ``set_max_delay -ignore_clock_latency 7.142``
     - ``rst_core_n``, ``rst_fab_n``, ``rst_dl_n``
     - the reset synchronizers
     - bounds each asynchronous reset from its pin to its synchronizer within the core period, counted without clock latency. An input delay of 0.0 ns in the reset's own domain gives the bound paths to act on, and the synchronizer's release is timed in that domain.
   * - func
     - ``set_false_path -hold``
     - ``rst_core_n``, ``rst_fab_n``, ``rst_dl_n``
     - the reset synchronizers
     - removal is not checked on the asynchronous resets, which have no clock to hold against
   * - both
     - ``set_max_delay``, ``set_false_path -hold``
     - ``clk_fab``
     - ``u_regs.u_config_request_sync.stage1*``
     - configuration request level into its core synchronizer
   * - both
     - ``set_max_delay``, ``set_false_path -hold``
     - ``u_regs.held_settings*``
     - ``clk_core``
     - the held configuration, which changes only while request and acknowledge are both low and which the core loads only after the synchronized request
   * - both
     - ``set_max_delay``, ``set_false_path -hold``
     - ``clk_core``
     - ``u_regs.u_config_ack_sync.stage1*``, ``u_regs.u_config_valid_sync.stage1*``, ``u_regs.u_core_alive_sync.stage1*``
     - acknowledge, configuration valid and core alive levels into their fabric synchronizers
   * - both
     - ``set_max_delay``, ``set_false_path -hold``
     - ``clk_fab``
     - ``u_regs.u_snapshot_request_sync.stage1*``
     - snapshot request level into its core synchronizer
   * - both
     - ``set_max_delay``, ``set_false_path -hold``
     - ``u_regs.snapshot_index*``
     - ``clk_core``
     - the snapshot index, which is held while the snapshot is in flight and selects the status word only after the synchronized request
   * - both
     - ``set_max_delay``, ``set_false_path -hold``
     - ``clk_core``
     - ``u_regs.u_snapshot_ack_sync.stage1*``
     - snapshot acknowledge level into its fabric synchronizer
   * - both
     - ``set_max_delay``, ``set_false_path -hold``
     - ``u_regs.snapshot_word*``
     - ``clk_fab``
     - the snapshot word, which is stable while the acknowledge is high and is read only after the synchronized acknowledge
   * - both
     - ``set_max_delay``, ``set_false_path -hold``
     - ``clk_core``
     - ``u_out_queue.u_handed_sync.stage1*``
     - handed levels of the queue banks into their downlink synchronizers
   * - both
     - ``set_max_delay``, ``set_false_path -hold``
     - ``u_out_queue.handoff_count*``, ``u_out_queue.handoff_older*``
     - ``clk_dl``
     - the 9-bit word counts and the older-bank level, which change only at a handover and are read only after a synchronized handed level
   * - both
     - ``set_max_delay``, ``set_false_path -hold``
     - ``clk_dl``
     - ``u_out_queue.u_held_sync.stage1*``
     - held levels of the queue banks into their core synchronizers

In run release_2_1 sign-off found a written reason and at least one path for each of the 26 exception commands in the table (a case analysis counted once for each port). It found every path between the clocks timed or bounded in both modes, and every one of the 437 crossings of mode func listed with its synchronizing scheme (235 in release 1.1, because from release 1.2 the clear bits of the held configuration copy reach the counters that they clear, each a crossing qualified by the configuration handshake). The output queue macros are written on ``clk_core`` and read on ``clk_dl``, so that crossing lies inside the macros, where no timing check looks, and the handshake of the output queue keeps a bank's writes and reads apart.
