Clock trunk via stacks on the signed-off layout
===============================================

The clock-trunk report of run release_3bd71d1 found no exception, and counted 2,878 router patches on Metal4 and
Metal5, 0.15 to 0.20 um wide, apart from the trunk segments. Whether those patches fall under the 0.40 um width
rule was not settled. The specification (Clock tree and power grid) now says what a trunk segment and a via stack
are, and this record measures the final database of run release_3bd71d1 against that rule. Nothing in the layout
was changed and nothing was written into that build.

Three measurement scripts in runs/measure/, not part of the flow, run from the project's root, read the build's ``final.odb``, ``final.spef`` and the clock tree
reports that ``make signoff`` wrote for its own checks (``func_slow.tsv``, ``func_fast.tsv``). The trunk nets are
taken as the clock-trunk report takes them, the tree nets that reach no sink::

   openroad -exit -no_init -python runs/measure/trunk_geometry.py trunk_geometry.txt
   OUTPUT=trunk_caps.tsv openroad -exit -no_init runs/measure/trunk_caps.tcl
   python3 runs/measure/trunk_current.py trunk_caps.tsv

``trunk_geometry.py`` walks every trunk net's wire, reads the router's patches from the wire's encoding as
scripts/clock_trunks.py does, places each via's boxes from its master, and sorts each cut by where its current goes.
It then indexes every shape of every net (and the supply nets) on Metal4 and Metal5 and measures each trunk shape's
distance to the nearest shape of another net. ``trunk_caps.tcl`` reads the typical Liberty files and the nominal
extraction and writes each trunk net's pin and wire capacitance. ``trunk_current.py`` turns those into currents.

Segments, vias and patches
--------------------------

::

   trunk nets from .../checks/gienah_efc/clock/func_slow.tsv: 1773
   nets with the clock_trunk rule: 1773, of them trunk nets: 1773
     Metal4: 7812 segments, 117828.4 um, width 0.400 to 0.400 um
     Metal5: 4451 segments, 91846.8 um, width 0.400 to 0.400 um
     Via1_XY        Via1   1 cut  3617
     Via1_YY        Via1   1 cut  2624
     Via2_YX        Via2   1 cut  6243
     Via3_XY        Via3   1 cut  6244
     Via4_YX        Via4   1 cut  7159
     total 25887 vias
     Metal2: 6241, width 0.200 to 0.200, length 0.570 to 0.570
     Metal3: 6243, width 0.200 to 0.200, length 0.570 to 0.570
     Metal4: 2376, width 0.155 to 0.200, length 0.200 to 0.575
     Metal5: 502, width 0.200 to 0.200, length 0.575 to 0.575

Every via on a trunk net is one of the kit's single-cut vias, with a cut 0.19 um square. Their landings are 0.20 to
0.21 um by 0.29 um, under the 0.144 um2 minimum area of Metal2 to Metal5, which is why the router adds the patches.
On Metal4, 2,256 patches are 0.20 by 0.57 um and the rest are shorter notch fills. The clock-trunk report lists
15,370 patches, which are these 15,362 and eight square wire pieces of 0.40 by 0.40 um on Metal4 at the full trunk
width.

Current path
------------

::

   Cuts by the layer they land on, the side of the via (above or below the layer) and the current path
     Metal1 above on a cell pin: 6241
     Metal2 above on a block pin: 2
     Metal2 above stacked on a cut: 6241
     Metal2 below stacked on a cut: 6241
     Metal3 above on a block pin: 1
     Metal3 above stacked on a cut: 6243
     Metal3 below stacked on a cut: 6243
     Metal4 above inside a trunk segment: 5470
     Metal4 above stacked on a cut: 1689
     Metal4 below inside a trunk segment: 4555
     Metal4 below stacked on a cut: 1689
     Metal5 below inside a trunk segment: 7159

   Patches on the trunk layers by position (area outside the net's trunk segments, um2)
     Metal4: at a stacked landing beside a segment: 1591, outside 0.1140 to 0.1140
     Metal4: at a stacked landing, no segment on the layer: 98, outside 0.1140 to 0.1140
     Metal4: inside a trunk segment: 489, outside 0.0000 to 0.0000
     Metal4: overhanging a trunk segment at a cut inside it: 198, outside 0.0030 to 0.0750
     Metal5: inside a trunk segment: 501, outside 0.0000 to 0.0000
     Metal5: overhanging a trunk segment at a cut inside it: 1, outside 0.0190 to 0.0190

The trunk has 6,244 via stacks, one on each cell pin of its nets and one on each of the three clock ports' pins.
Every stack has its cuts on one spot, with no offset. 4,555 stacks end in a Metal4 segment and 1,689 pass a Metal4
landing on to a Metal5 segment. The other 5,470 Via4 cuts join Metal4 and Metal5 segments where the trunk changes
layer, each inside both segments. No cut on Metal4 or Metal5 reaches a 0.40 um wire through a landing or a patch,
so the part of a patch in series with the trunk has zero length. The current crosses a landing only through its
thickness, at the 1,689 stacked landings.

Of the 2,878 patches on Metal4 and Metal5, 990 lie wholly inside a trunk segment and add no metal, 199 overhang
a segment by at most 0.075 um2 beside a cut that lies inside the segment, and 1,689 hang off a stacked landing.
None lies in series. The 990 add no metal, and the other 1,888 are dead ends beside the current path.

Currents
--------

::

   limit scale for 15 years at 125 C: 0.856 (life) x 0.500 (temperature) = 0.428
     cut 0.4 mA -> 0.171 mA, 0.40 um segment 0.8 mA -> 0.342 mA, 0.20 um line 0.6 mA -> 0.257 mA
   worst net clk_core_head_clock: average 0.0604 mA at 1.2 V, 0.0665 mA at 1.32 V
     single cut at its driver: 16.6% of the kit's 0.4 mA, 38.8% of the scaled 0.171 mA
     0.40 um segment at its driver: 8.3% of the kit's 0.80 mA, 19.4% of the scaled 0.342 mA
     with the slow corner's 1.12 capacitance scale: 0.0744 mA, 43.5% of the scaled cut limit
     RMS 1.270 mA and peak 18.19 mA: the kit gives no RMS or peak limit
   clk_core: 1737 trunk nets, worst clk_core_head_clock 0.3596 pF, 0.0665 mA at 1.32 V
   clk_fab: 22 trunk nets, worst clknet_0__31301__tree_0_0 0.1100 pF, 0.0096 mA at 1.32 V
   clk_dl: 14 trunk nets, worst clknet_0_clk_dl_tap_1_clock 0.1736 pF, 0.0092 mA at 1.32 V

The kit's limits come from its SG13G2 Process Specification (Rev. 1.2, section Maximum Current Densities), which gives average currents
for 11 years at 105 C. The technology LEF carries the same figures (``DCCURRENTDENSITY AVERAGE`` 2 on Metal4 and
Metal5, 0.4 on Via1 to Via4). The worst net is the head net of ``clk_core`` (``clk_core_head/X``, a
``sg13g2_buf_16``, driving the six junction buffers), with 0.104 pF of pins and 0.256 pF of wire. Its charge
passes through the single cut at the driver's pin and the first trunk segment.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Compared with
   * - Average current, worst cut (one direction, C x V x f at 1.32 V, 140 MHz)
     - 0.067 mA
     - 0.171 mA, the kit's 0.4 mA a cut scaled to 15 years at 125 C (39%)
   * - The same at 1.2 V
     - 0.060 mA
     - the same limit (35%)
   * - Average current, worst trunk segment (the same net)
     - 0.067 mA
     - 0.342 mA, the kit's 2 mA/um over 0.40 um scaled (19%)
   * - The same through a 0.20 um patch, if it were in series
     - 0.067 mA
     - 0.257 mA, the kit's 0.6 mA for lines 0.2 to 0.3 um wide scaled (26%)
   * - RMS current, worst cut
     - 1.27 mA
     - none, the kit gives no RMS limit
   * - Spacing of trunk shapes on Metal4 and Metal5 to other nets
     - 0.420 um nearest, none closer
     - 0.42 um

The RMS and peak figures take the whole charge of each edge as one triangular pulse as long as the driver's full
edge at the fast corner (31 ps of 20 to 80% slew, so 52 ps), which overstates them, since the far wire charges later
through its resistance, and the driver's own drive limits the peak.

Resistance is that of the extraction, which the sign-off timing read: 20 ohm a cut (``RESISTANCE 20`` on Via1 to
Via4, the kit's maximum, with 9 ohm typical) and 0.103 ohm a square. A stack from a Metal1 pin to Metal5 is 80 ohm,
as much as 311 um of 0.40 um wire. A 0.20 by 0.575 um patch is 0.30 ohm, against 0.15 ohm for the same length of
0.40 um wire, and carries no current where it lies.

Spacing
-------

::

     Metal4 landing: 13411 shapes, ... 0 closer than 0.42 um to another net, nearest 0.435 um
     Metal4 patch: 2376 shapes, ... 0 closer than 0.42 um to another net, nearest 0.426 um
     Metal4 segment: 7812 shapes, ... 0 closer than 0.42 um to another net, nearest 0.420 um (clknet_0__31282_ to net12814)
     Metal5 landing: 7159 shapes, ... 0 closer than 0.42 um to another net, nearest 0.515 um
     Metal5 patch: 502 shapes, ... 0 closer than 0.42 um to another net, nearest 0.540 um
     Metal5 segment: 4451 shapes, ... 0 closer than 0.42 um to another net, nearest 0.420 um (clk_core_lane_2_junction_clock to VDD)

The distance is the shortest between two rectangles, corner to corner where they do not face each other. Other
trunk nets count as other nets. The macros' own shapes on Metal4 were not included, since no trunk crosses a
macro on that layer.

Result and what was not checked
-------------------------------

The routed layout meets the trunk rule as the specification now states it: every trunk segment is 0.40 um wide on
Metal4 or Metal5, every trunk via has one cut, every cut on the trunk layers lies inside a segment or on the next
cut, every patch lies beside the current path, all trunk shapes keep 0.42 um from other nets, and the worst cut
carries 39% of its 15-year limit.

The scaling to 15 years at 125 C rests on Black's law with a current exponent of 2 and an activation energy of
0.9 eV, which the kit does not give. RMS and peak currents were not judged, since the kit gives no limit for them.
The currents take the whole net's capacitance at every segment and cut, from the nominal extraction. With
sign-off's slow-corner scale of 1.12 on top of 1.32 V, the worst cut would carry 0.074 mA, 44% of its limit. No via
was given a second cut, and none was tried.
