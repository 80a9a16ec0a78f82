Liberty views against the flat timing
=====================================

The Liberty views of Gienah-EFC are timing models of the whole block, one for each corner, that a chip times in place of
the netlist. This record compares the views of run release_1_0 (release 1.0, commit d05ed7c) once with the block's
own timing at the same corner, for the setup and hold of each interface's inputs and the clock-to-output of its
outputs. A first comparison, on views that the scripts of commit 54bd819 wrote on the same layout, found that the
views carried no derates in their setup and hold arcs and counted each input's driver twice. Commit d05ed7c changed
how the views are written, and the tables below are of the release run's views.

.. list-table::
   :header-rows: 1

   * - File of run release_1_0
     - MD5
   * - ``gienah_efc_slow_1p08V_125C.lib``
     - 88d07f20186b19755a3b35d1dc1fd8ea
   * - ``gienah_efc_fast_1p32V_m40C.lib``
     - 186e3c7a458228c63973bfc24e19b23d
   * - ``gienah_efc_func.sdc``
     - 095bbd9bb93087dbbe4cb2dbbbe59160
   * - ``gienah_efc_slow_1p08V_125C.spef``
     - 898b4298ca7a8de82525fe99ec290f34
   * - ``gienah_efc_fast_1p32V_m40C.spef``
     - 0ff99c770e7961f3071df02aab4c3a98
   * - ``final.odb``
     - 9f4c8de1a9254211d1284d101e70315e

The final database has the same bytes as that of run release_3bd71d1, on which the first comparison ran.

How the two sides are timed
---------------------------

The flat side is the final database, opened with the corner's standard-cell and SRAM Liberty alone as sign-off opens
it, with the view's SPEF of that corner and the view's func SDC less the driving cells of ``clk_core``, ``clk_fab``
and ``clk_dl``. The data inputs keep the ``sg13g2_buf_4`` that the constraints put on them. The delays of the
interface ports are replaced by 0 ns against the port's clock at the clock port, with no reference pin. An input's
setup is then the clock period less the setup uncertainty less the worst setup slack from that port to the
registers of its clock, and its hold is the negated worst hold slack less the hold uncertainty. Both count from the
clock edge at the clock port and hold the capture latency, as a Liberty setup or hold arc does. An output's
clock-to-output is its latest and its earliest arrival from the same edge, into the 20 fF of the constraints.

The model side is a wrapper netlist that holds one ``gienah_efc`` cell with every signal port brought out, timed in
OpenSTA 3.1.0 with the corner's standard-cell Liberty (for the driving cells) and the view, with the same clocks,
uncertainty, driving cells, loads, case analysis and derates and the same zero port delays. Each side is timed with
the view's derates and again without them. Each row is the worst port of its interface by the flat figure with
derates. The insertion rows give the model's clock tree arcs for the rising edge against the flat's earliest and
latest clock arrival at the block's flop and macro clock pins. From the project's root, for each corner::

   VIEWS_DIR=build/gienah_efc/views ODB=build/gienah_efc/final.odb CORNER=slow \
       openroad -exit -no_init scripts/liberty_compare.tcl

First comparison and fix
------------------------

The first views were written by write_timing_model with the derates in force, but they held the block's figures
without derates: their setup and hold values equalled the flat figures without derates to 0.1 ps for all 245
inputs that have an arc, and their clock-to-output tables the flat arrivals to 1 ps for all 72 outputs. A chip's
``set_timing_derate`` scales the clock-to-output arcs, which are cell delays, but not the setup and hold arcs, which
are checks. Against the block's own derated timing, a chip timing those views would have seen each input's setup
requirement smaller by 0.068 to 0.406 ns at the slow corner (largest at ``dl_ready``) and 0.029 to 0.149 ns at the
fast corner, and its hold requirement smaller by 0.113 to 0.234 ns and 0.048 to 0.098 ns. The views were also
written with the ``sg13g2_buf_4`` on every data input, so each input arc held its delay, and a chip's own driver
would add it again (up to 23 ps of setup too much and of hold too little at the slow corner).

Commit d05ed7c writes the views from the func constraints without any driving cell or port delay, and then sets each
setup and hold value of the inputs to the model's value plus the change that the derates make to the block's own
figure, taken as above in the same session, for data rising and falling. Without derates that figure equals the
model's value to 0.01 ps for 1,084 of the 1,087 values at the slow corner. The other three are the reset inputs'
setup arcs, whose paths are bounded by ``set_max_delay -ignore_clock_latency``, which is why the change, not the
figure, is added. The largest change was 0.413 ns at the slow corner.

Results
-------

All figures in ns. The difference is Liberty less flat.

.. csv-table:: Slow corner, slow_1p08V_125C
   :header: Interface, Port, Figure, Liberty, Flat, Difference, "Liberty, derates", "Flat, derates", "Difference, derates"

   event lanes, ``lane1_data[28]``, setup, -0.174, -0.323, +0.149, -0.173, -0.154, -0.020
   event lanes, ``lane0_data[20]``, hold, 1.424, 1.224, +0.200, 1.424, 1.406, +0.018
   event lanes, ``lane2_ready``, clock-to-output max, 3.111, 3.111, -0.000, 3.422, 3.414, +0.008
   event lanes, ``lane3_ready``, clock-to-output min, 2.754, 2.754, -0.000, 2.616, 2.617, -0.000
   clock, ``clk_core``, insertion min, 1.554, 1.554, +0.000, 1.554, 1.476, +0.078
   clock, ``clk_core``, insertion max, 1.953, 1.953, +0.000, 1.953, 2.134, -0.182
   time code, ``tc_time[18]``, setup, -0.283, -0.432, +0.149, -0.282, -0.260, -0.022
   time code, ``tc_time[22]``, hold, 1.351, 1.154, +0.197, 1.352, 1.335, +0.017
   AHB-Lite, ``ahb_haddr[3]``, setup, 2.035, 1.770, +0.265, 2.036, 2.064, -0.028
   AHB-Lite, ``ahb_hwdata[24]``, hold, 0.505, 0.381, +0.124, 0.505, 0.485, +0.020
   AHB-Lite, ``ahb_hrdata[30]``, clock-to-output max, 1.760, 1.761, -0.000, 1.936, 1.935, +0.002
   AHB-Lite, ``ahb_hresp``, clock-to-output min, 1.588, 1.588, -0.000, 1.508, 1.508, -0.000
   clock, ``clk_fab``, insertion min, 0.913, 0.913, +0.000, 0.913, 0.868, +0.046
   clock, ``clk_fab``, insertion max, 1.076, 1.076, +0.000, 1.076, 1.182, -0.106
   downlink, ``dl_ready``, setup, 3.477, 3.084, +0.392, 3.477, 3.500, -0.022
   downlink, ``dl_ready``, hold, 0.216, 0.065, +0.151, 0.216, 0.197, +0.019
   downlink, ``dl_valid``, clock-to-output max, 2.215, 2.215, -0.000, 2.436, 2.433, +0.004
   downlink, ``dl_data[17]``, clock-to-output min, 1.473, 1.474, -0.000, 1.400, 1.400, -0.000
   clock, ``clk_dl``, insertion min, 0.920, 0.919, +0.000, 0.920, 0.874, +0.046
   clock, ``clk_dl``, insertion max, 1.066, 1.066, +0.000, 1.066, 1.169, -0.103

.. csv-table:: Fast corner, fast_1p32V_m40C
   :header: Interface, Port, Figure, Liberty, Flat, Difference, "Liberty, derates", "Flat, derates", "Difference, derates"

   event lanes, ``lane1_data[28]``, setup, -0.159, -0.223, +0.064, -0.159, -0.151, -0.007
   event lanes, ``lane0_data[20]``, hold, 0.657, 0.575, +0.082, 0.657, 0.652, +0.005
   event lanes, ``lane2_ready``, clock-to-output max, 1.293, 1.293, -0.000, 1.422, 1.415, +0.007
   event lanes, ``lane3_ready``, clock-to-output min, 1.188, 1.188, -0.000, 1.128, 1.129, -0.000
   clock, ``clk_core``, insertion min, 0.688, 0.688, +0.000, 0.688, 0.654, +0.034
   clock, ``clk_core``, insertion max, 0.912, 0.912, +0.000, 0.912, 0.992, -0.080
   time code, ``tc_time[18]``, setup, -0.186, -0.250, +0.064, -0.185, -0.178, -0.008
   time code, ``tc_time[22]``, hold, 0.626, 0.546, +0.080, 0.626, 0.622, +0.004
   AHB-Lite, ``ahb_haddr[3]``, setup, 0.690, 0.584, +0.106, 0.690, 0.697, -0.007
   AHB-Lite, ``ahb_hwdata[24]``, hold, 0.236, 0.186, +0.049, 0.236, 0.231, +0.005
   AHB-Lite, ``ahb_hrdata[30]``, clock-to-output max, 0.738, 0.738, -0.000, 0.811, 0.810, +0.001
   AHB-Lite, ``ahb_hresp``, clock-to-output min, 0.668, 0.668, -0.000, 0.635, 0.635, -0.000
   clock, ``clk_fab``, insertion min, 0.399, 0.399, +0.000, 0.399, 0.379, +0.020
   clock, ``clk_fab``, insertion max, 0.473, 0.473, +0.000, 0.473, 0.518, -0.046
   downlink, ``dl_ready``, setup, 1.246, 1.099, +0.147, 1.246, 1.252, -0.006
   downlink, ``dl_ready``, hold, 0.128, 0.071, +0.058, 0.128, 0.124, +0.005
   downlink, ``dl_valid``, clock-to-output max, 0.881, 0.881, -0.000, 0.969, 0.966, +0.003
   downlink, ``dl_data[17]``, clock-to-output min, 0.623, 0.623, -0.000, 0.592, 0.592, -0.000
   clock, ``clk_dl``, insertion min, 0.398, 0.398, +0.000, 0.398, 0.378, +0.020
   clock, ``clk_dl``, insertion max, 0.444, 0.444, +0.000, 0.444, 0.485, -0.041

With the derates on both sides, every clock-to-output agrees within 8 ps. An input's setup in the view is up to
28 ps smaller than the flat figure at the slow corner and 8 ps at the fast corner, and its hold up to 20 ps larger.
The view takes each input with an ideal edge at its pin, while the flat side drives it with an ``sg13g2_buf_4``
through the block's input net, whose slower edge delays the first stages. The wrapper's driver sees only the
model's pin capacitance. So the view reads setup slightly better and hold slightly worse than the block with that
driver. Without derates on the wrapper the views now read setup and hold larger than the block without derates,
as they must, since the derates are in them. The insertion rows stay without derate, because the clock tree arcs are
not derated by the timer's report of clock latency. The integration notes give the derated insertion delays.

Not compared
------------

* Mode shift, and the ports that only it times (``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``).
* The resets ``rst_core_n``, ``rst_fab_n`` and ``rst_dl_n``.
* 16 AHB-Lite inputs that have no load in the layout and hence neither an arc in the view nor a path in the flat
  timing: ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[30:25]`` and ``ahb_hwdata[23:22]``.
* Falling clock edges, which no arc of the views uses.
* Any timer other than OpenSTA 3.1.0 for the wrapper and the timer of OpenROAD 26Q2 for the flat side.
* Area, leakage and the pins ``VDD`` and ``VSS``, which the views list as plain inputs without a ``pg_pin`` group.

Each output has a single clock-to-output arc, written from its latest launch path. Its minimum still matches the
flat minimum to 1 ps for all 72 outputs in the first comparison, but an output with launch paths of different lengths
would get its minimum overstated.

Unsetting an interface port's delay, which the view SDC sets with a reference pin, crashed the timer of OpenROAD
26Q2 (signal 11 in ``ArrivalVisitor::enqueueRefPinInputDelays``). The comparison and the view script therefore leave
those delays out of the constraints that they read.
