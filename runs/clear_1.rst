Run clear_1: the counter clear ECO on release 1.1's routed database
===================================================================

``make clear`` at 8 threads on a build folder that held release 1.1's build of run release_1_1, then the sign-off
command with signoff/gienah_efc_eco.toml and ``--record``, ``make -k own-checks`` and ``make -k test-own-checks``.
The stage files and the sign-off configuration are those of commit 00b9166. The start stages were not rebuilt: the
build folder held run release_1_1's databases, which the start check found equal to release 1.1 by their digests.
This is a development run of release 1.2, not the release run, which starts from a clean checkout.

Start check
-----------

::

   PASS  final_def_sha256: 4b4a6c0267ef12033fcf9d6567c89dec078ff01de1fc97b26a96cb8d9dd5c6ed (release 1.1: 4b4a6c02...)
   PASS  final_netlist_sha256: 6966fc85ff5534f433b34efe4ffa88bba0a4b6f3d462d75c605803f23d72ce4e (release 1.1: 6966fc85...)
   PASS  cells: 53558 (release 1.1: 53558)
   PASS  wire_um: 3728473 (release 1.1: 3728473)
   PASS  setup_ns: 0.288 (release 1.1: 0.288)
   PASS  hold_slow_ns: 0.112 (release 1.1: 0.112)
   PASS  hold_fast_ns: 0.06 (release 1.1: 0.06)
   PASS  the rebuilt start is release 1.1's routed database

``make test-check-start`` failed the check on a reference whose netlist digest was zeroed, as it should.
``make test-clear-guards`` on this run's final database stopped the ECO's trunk guard on a clock-trunk net whose wires
were taken off (``clk_core_top_delay_6_0_clock``) and its leaf guard on a flop offered only full leaves, naming the
flop, as they should.
flow/clear_registers.py failed on release 1.1's final netlist against the new synthesis (the twelve new registers
missing), and passed on this run's final netlist (13,152 registers, those of the new synthesis by name).

ECO stages
----------

The patch added 315 cells and the fanout repair of the new nets 32 buffers, 347 in all. The twelve new flops hang on
two leaves of the held-load gate and three ungated ``clk_fab`` leaves, 11.5 to 46.4 um from their leaf buffers, and
are stitched into chain 25 (184 flops). Every counter gate and the read data gate were single gates, so each enable
took one OR gate. Where a base net had six or more loads, the patch tapped a buffered copy of it or put a new buffer
on it that took the load nearest to the new cells: the lane pulse nets of the four lane counters, a fabric reset net,
``u_regs.snapshot_wait``, ``u_regs.held_load`` and two bits of ``u_regs.write_index``; ``ahb_haddr[2]`` and
``ahb_haddr[4]`` got a second input buffer. From the logs::

   315 cells added by the patch
   [INFO RSZ-0038] Inserted 32 buffers in 6 nets.
   clock trunk: every trunk net keeps its wires
   clock trunk: 0 changed trunk nets routed with the other nets
   detailed route: 612 unrouted nets
   [INFO GRT-0015] Inserted 7 diodes.
   detailed route: 0 markers
   func: worst setup 0.288 ns, hold 0.060 ns, no electrical miss
   test pins free: worst setup 0.288 ns, hold 0.060 ns, no electrical miss
   nothing to repair: every path and net meets the ECO's margins
   fill: 143032 cells kept in place, 536 removed under new cells, 501 added beside them
   final: setup WNS 0.288 ns, TNS 0.000 ns, hold WNS slow 0.112 ns, fast 0.060 ns
   PASS  the 13152 registers of build/gienah_efc_eco/final.v are those of the new synthesis, by name

The line ``-143221 cells added`` that the shared wire-dropping step prints counts the lifted fill and is not a cell
figure. The patch stage took 3 min, routing of the changed nets 19 min, the repair stage's measurement 4 min, the
final stage and GDS 3 min.

Three earlier trials on the same start, recorded here because each changed the stage:

- The first equivalence trial failed on ``ahb_hrdata[0]`` and ``[1]``: the patch had left out the new value of
  ``ID``, whose two low bits change. The patch now takes a read of ``ID`` at those two D pins.
- Antenna repair in the routing of the changed nets could not place its diodes while fill covered every free site
  (DPL-0036), and could not connect a diode to a base net held dont_touch (ODB-0373). The fill is now lifted for the
  ECO and put back in the final stage, and nets are held only during repair.
- A base net that took six new loads and then an antenna diode came to nine loads (``wire18015`` at 9, and a scan
  enable net at 12 with five diodes). A base net now takes a new load only while two loads stay free, and each group
  of new flops has a scan enable buffer of its own. The repair's shift pass had also stopped on a new net's global
  route (RSZ-0074); the stage now repairs only where a path or net misses the ECO's margins.

Sign-off
--------

::

   PASS  frozen       7 of 7 items passed, 574 s
           note: clock_tree: frozen.except allows 12 changes
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  rtl          6 of 6 items passed, 1239 s
   PASS  gatesim      24 of 24 items passed, 1136 s
   PASS  drc          3 of 3 items passed, 4603 s
   PASS  lvs          11 of 11 items passed, 1715 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gienah_efc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen figures are 347 cells added, none removed, resized or moved, and 809 nets rerouted (the nets whose wires
the router changed, the changed nets' neighbours among them). The record group wrote this run's figures as the first
rows of ``gienah_efc_eco`` in runs/signoff.csv, so it compared nothing in this run.

Every own check passed on this layout: scan shift through the 26 chains, reset state, clock slew (0.317 ns worst),
insertion delay and skew, utilization (56.2%), the whole clock-trunk rule with no exception, TopMetal2, and the
aging derate. The derate check first failed, because it read the modes from release 1.1's configuration, which now
takes them from an included file; it reads included files since, and passed on the same reports.

``make -k test-own-checks`` on this layout: every check failed on its bad input as it should, except
``test-check-clock-slew``, whose bad input does not damage this layout's tree enough (0.171 ns worst), as in release
1.1. The scan chain, clock tree and trunk driver cases first stopped on the ECO's dont_touch hold (ODB-0370,
ODB-0368); they release the hold on the cell they damage since.

Release 1.1 against run clear_1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_1
     - clear_1
   * - Setup, func, slow corner
     - +0.288 ns
     - +0.288 ns
   * - Setup, shift, slow corner
     - +3.485 ns
     - +3.449 ns
   * - Hold, fast and slow corners
     - +0.060 and +0.112 ns
     - +0.060 and +0.112 ns
   * - Clock-pin slew, typical corner
     - 147 ps
     - 147 ps
   * - Insertion delay and skew, slow corner
     - 2.151/0.396, 1.213/0.178, 1.216/0.273 ns
     - 2.151/0.396, 1.214/0.178, 1.216/0.272 ns
   * - ``clk_fab`` sinks, chain 25
     - 172, 172 flops
     - 184, 184 flops
   * - Placed cells, fill aside
     - 53,558
     - 53,912
   * - Cell area
     - 1,347,840 um2
     - 1,351,902 um2
   * - Wire length (sign-off)
     - 3,694,957 um
     - 3,712,488 um
   * - Power, workload
     - 34.41 mW
     - 34.43 mW
   * - Static IR drop
     - 0.48%
     - 0.48%
   * - Drain of a full frame
     - 1,073 cycles
     - 1,073 cycles

``make views RUN=clear_1`` at commit 8c13374 then wrote the hand-off views of this layout under
build/gienah_efc_eco/views (16 files with the manifest, 788 s), so the view rules work on the ECO's database; the
Liberty views were not compared with the block's own timing in this run.

Not done in this run: the layout picture of release 1.2, ``signoff run --release``, and the rebuild of release 1.1's
stages from an empty build folder, which the release run will do.
