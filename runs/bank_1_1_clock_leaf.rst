Clock leaf of bucket bank 1.1
=============================

The worst setup path of run release_3bd71d1 is the read of ``u_bucket_store.u_bank_1_1`` into
``u_bucket_store.capture[146]``, at +0.066 ns. That lane 1 macro takes its clock ``A_CLK`` from
``clknet_3_1__leaf_clk_core_lane_0_tap_3_clock``, a leaf of lane 0's flops, and its pin has the latest macro clock
arrival of the block. This record gives the cause and the trace of that leaf on the final database of run
release_3bd71d1. Nothing in the layout was changed.

Cause
-----

The clock tree stage takes the macro clock pins off the clock ports, builds the registers' tree, and then hangs each
pin on a leaf with ``attach_macro`` (flow/clock_trunk.tcl). That step takes the nearest ungated leaf of the macro's
own registers (those wired to its signal pins) that has room under the fanout limit of 8. If there is none, it
takes the nearest ungated leaf with room anywhere in the domain, measured from the leaf buffer to the pin.

The 95 registers of bank 1.1 sit on 25 leaves. 22 of them are behind clock gates (eight behind the bank's own
capture gate), and the other three (lane 1's tap 4 leaves, 36 to 46 um from the pin) already carry 8 loads. So the
pin fell through to the nearest ungated leaf with room in the domain. The leaves with room nearest to the pin were
lane 0's tap 3 leaves in lane 0's pin channel, about 300 um straight north, where bank 0.0 had just taken
``clknet_3_2__leaf_clk_core_lane_0_tap_3_clock`` up to its limit. The run's log shows the choice::

   u_bucket_store.u_bank_0_0.u_macro/A_CLK on clknet_3_2__leaf_clk_core_lane_0_tap_3_clock, 27.6 um from its driver, with its own registers
   u_bucket_store.u_bank_0_1.u_macro/A_CLK on clknet_3_1__leaf_clk_core_lane_0_tap_3_clock, 52.6 um from its driver, with its own registers
   u_bucket_store.u_bank_1_0.u_macro/A_CLK on clknet_3_6_0_clk_core_lane_1_tap_3_clock, 300.7 um from its driver, with its own registers
   u_bucket_store.u_bank_1_1.u_macro/A_CLK on clknet_3_1__leaf_clk_core_lane_0_tap_3_clock, 299.7 um from its driver

The leaves that the step weighed were listed by running the clock tree stage again from the run's placed
database (flow/cts.tcl up to the attach, at 4 threads, with ``openroad -exit -no_init runs/measure/attach_trace.tcl`` from the
project's root, a script that is not part of the flow) with a report of the candidates, whose loads are counted
before any macro was attached. The attach lines came out the same as in the run::

   u_bucket_store.u_bank_1_1.u_macro/A_CLK at (644.9, 931.8)
       own leaf clknet_3_1_0_clk_core_lane_1_tap_4_clock             loads 8 ungated 45.8 um
       own leaf clknet_3_2_0_clk_core_lane_1_tap_4_clock             loads 8 ungated 35.6 um
       own leaf clknet_3_3_0_clk_core_lane_1_tap_4_clock             loads 8 ungated 35.6 um
       95 registers on 25 leaves, 22 gated, 3 full
       ungated leaf with room clknet_3_2__leaf_clk_core_lane_0_tap_3_clock loads 7 294.9 um
       ungated leaf with room clknet_3_1__leaf_clk_core_lane_0_tap_3_clock loads 6 299.7 um
       ungated leaf with room clknet_3_3__leaf_clk_core_lane_0_tap_3_clock loads 6 313.8 um

Later steps did not correct it. The move of far leaf buffers leaves alone a leaf that drives a macro pin, so the
buffer stayed in lane 0's channel beside its flops. The router then had to reach a pin on the lower edge of bank
1.1 from above, past bank 0.0 and bank 1.1, which both span x 352 to 949 um. It went east along lane 0's channel
to the spine gap at x 1,055 um, down to y 929 um, and back west along lane 1's channel to the pin.

Trace on the final layout
-------------------------

Read with ``openroad -exit -no_init runs/measure/leaf_trace.tcl``, a script that is not part of the flow and uses the
procedures of scripts/timing_session.tcl on the final database, the slow corner's parasitics (final_slow.spef) and
constraints/gienah_efc_func.sdc, as scripts/clock_tree_report.tcl does. The driver is
``clkbuf_3_1__f_clk_core_lane_0_tap_3_clock`` (``sg13g2_buf_8``) at (642.5, 1230.4) um, fed by
``clknet_0_clk_core_lane_0_tap_3_clock``, with 0.201 ns of output slew and its output at 2.138 ns. Distances are
from the driver's centre to each load's centre (to the pin for a macro), Manhattan.

.. list-table::
   :header-rows: 1

   * - Load
     - Master
     - Location (um)
     - Distance (um)
     - Slew, slow (ns)
     - Arrival, slow (ns)
   * - ``u_bucket_store.u_bank_1_1.u_macro/A_CLK``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 644.9, 931.8
     - 300.9
     - 0.342
     - 2.223
   * - ``u_bucket_store.u_bank_0_1.u_macro/A_CLK``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 644.9, 1279.4
     - 51.4
     - 0.268
     - 2.138
   * - ``u_bucket_store.launch_address[6]``
     - ``sg13g2_sdfrbpq_1``
     - 601.2, 1226.6
     - 45.1
     - 0.201
     - 2.145
   * - ``u_bucket_store.launch_address[7]``
     - ``sg13g2_sdfrbpq_1``
     - 606.0, 1222.8
     - 44.0
     - 0.201
     - 2.145
   * - ``u_bucket_store.launch_address[1]``
     - ``sg13g2_sdfrbpq_1``
     - 618.0, 1226.6
     - 28.3
     - 0.201
     - 2.144
   * - ``u_bucket_store.launch_address[2]``
     - ``sg13g2_sdfrbpq_1``
     - 629.5, 1219.0
     - 24.3
     - 0.201
     - 2.144
   * - ``u_bucket_store.launch_address[3]``
     - ``sg13g2_sdfrbpq_1``
     - 630.5, 1222.8
     - 19.6
     - 0.201
     - 2.144
   * - ``u_bucket_store.launch_address[10]``
     - ``sg13g2_sdfrbpq_1``
     - 643.9, 1256.8
     - 27.9
     - 0.201
     - 2.138

The net has 1,236 um of routed wire (Metal2 172.7 um, Metal3 854.3 um, Metal4 194.9 um, Metal5 14.4 um) and 29 vias,
most of it on the way to bank 1.1. The worst slew on the net is the one at that pin, 0.342 ns against the 0.4 ns
clock-slew limit, and its arrival is the latest of the ten macros' ``A_CLK`` pins (the others 1.874 to 2.138 ns, with bank
1.0 of the same lane at 1.918 ns). The capture flop ``u_bucket_store.capture[146]`` sits at (697.7, 909.1) um in
lane 1's channel, on ``clknet_3_3_0_u_bucket_store.g_lane[1].g_bank[1].u_capture_gate.gated_clk``, at 2.054 ns. So
the macro's clock arrives 0.169 ns after its capture flop's, which that path pays for in setup::

   0.302    2.138 ^ clkbuf_3_1__f_clk_core_lane_0_tap_3_clock/X (sg13g2_buf_8)
   0.085    2.223 ^ u_bucket_store.u_bank_1_1.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
   5.962    8.185 ^ u_bucket_store.u_bank_1_1.u_macro/A_DOUT[2] (RM_IHPSG13_1P_256x48_c2_bm_bist)
   0.160    8.345 ^ wire19338/X (sg13g2_buf_8)
   0.010    8.355 ^ u_bucket_store.capture[146]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   ...
   0.066   slack (MET)

On the global routes the path stood at -0.087 ns (the stage's worst, -0.202 ns, was another path). The first pass
of the repair on the routed database left it at -0.016 ns, -0.199 ns once extracted, and the slew pass's sizing
brought it to +0.079 ns.

The same rule put banks 2.0 and 2.1 on the nearest lane 2 leaf with room, 345 and 364 um from their pins, with
0.130 ns of slew there. Their paths were not traced.

What was not changed
--------------------

The tree, the placement and the routing stay as signed off. The next step is listed as open in the README: a leaf
of its own for each bucket macro clock pin, placed in the pin channel, and the capture flops held to the channel.
