# Gienah-EFC settings from the clock tree on

# Clock tree
# Trunk nets above the leaf buffers run on Metal4 and Metal5 at twice the minimum width and spacing
set clock_trunk_layers Metal4-Metal5
set clock_trunk_rule clock_trunk
set clock_trunk_width 0.40
set clock_trunk_spacing 0.42
set clock_spine_buffer sg13g2_buf_16
set clock_junction_buffer sg13g2_buf_16
set clock_tap_buffer sg13g2_buf_8
# Leaves take the strong buffer alone, because sign-off holds clock pins to 150 ps of slew at the typical corner
set clock_leaf_buffers {sg13g2_buf_8}
set clock_fanout 8
# Build leaves with one sink fewer than the limit, so that a spare flop can join a leaf by metal alone
set clock_leaf_sinks 7
set clock_cluster_diameter 60
set clock_buffer_distance 250
set clock_stray_distance 100

# Macro clock leaves stand just past the macro's halo in the channel that its pins face
set macro_leaf_offset 6.0
set macro_leaf_reach 50.0

# Copy a clock gate for each group of its registers that spans at most this half perimeter, with at least this
# many registers a copy
set clock_gate_span 600.0
set clock_gate_min_group 8

# Give a rib about this many sinks a tap, so that the tree below each tap is two levels deep
set clock_tap_sinks 40

# Delay the taps of ungated registers by about the clock gate and the gated tree below it, so that gated and
# ungated registers arrive together. Each such tap sits behind two delay cells, and the trim after the tree gives
# each tap the pair that brings it nearest the gated registers' mean arrival.
set clock_delay_pairs {
    {sg13g2_buf_2 sg13g2_dlygate4sd1_1}
    {sg13g2_buf_2 sg13g2_dlygate4sd2_1}
    {sg13g2_buf_2 sg13g2_dlygate4sd3_1}
    {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
    {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
}

# Delay early clock gates towards the 90th percentile of the gates' mean arrivals, first with these delays at the
# slow corner and then with the delays measured in place
set clock_gate_percentile 0.9
set clock_gate_tolerance 0.08
set clock_delay_estimates {
    sg13g2_buf_2 0.12
    sg13g2_dlygate4sd1_1 0.33
    sg13g2_dlygate4sd2_1 0.48
    sg13g2_dlygate4sd3_1 0.72
}

# Estimate clock wires as Metal4, where the trunk runs, since the platform's clock wire is a minimum-width one at
# about ten times the trunk's resistance
set clock_estimate_layer Metal4

# Repair after the tree
set setup_margin 0.0
set hold_margin 0.05

# Clock leaf balancing, on the global routes and again on the routed database
# Bring every sink of a domain within the skew goal of the latest, with delay cells ahead of early leaf buffers
# whose delays, at the slow corner, were measured on the first routed layout. The routed database has a looser
# goal, still under the 0.6 ns limit, so that it changes the routed trunk only where the limit is at risk.
set clock_skew_goal 0.50
set eco_skew_goal 0.56

# Hold macro clock pins within 0.40 ns of the latest sink on the global routes, since they stand at the early edge
# by design and moved up to 0.1 ns further from it by the routed database
set macro_skew_goal 0.40
set clock_balance_rounds 3
set clock_leaf_delays {
    sg13g2_buf_2 0.133
    sg13g2_dlygate4sd1_1 0.238
    sg13g2_dlygate4sd2_1 0.340
}
# Leave hold margin against the sign-off extraction, whose fast corner takes 0.88 times the nominal capacitance
# that the flow extracts, which cost up to 35 ps of hold
set eco_hold_margin 0.06

# Aim setup 0.10 ns above the block's goal of +0.15 ns, for the change from the repair's estimates of the wires it
# adds to the routed and extracted ones
set eco_setup_margin 0.25
set reset_delay_cell sg13g2_dlygate4sd3_1
set port_buffer_cell sg13g2_buf_4
set repair_max_buffer_percent 20
set repair_max_utilization 75

# Routing
# Leave most of Metal2 and Metal3 to pin access and local wires, which halves the detailed router's time here
set route_adjustments {Metal2 0.55 Metal3 0.40 Metal4 0.20 Metal5 0.20}
set antenna_diode {sg13g2_antennanp A}
set antenna_iterations 5
set antenna_ratio_margin 20
set antenna_route_rounds 3
set route_end_iterations 64

# Finishing
# Plain fill only, because the kit's decap cells break M1.b beside some cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set layer_map $platform_dir/sg13g2.map
set klayout_tech $platform_dir/sg13g2.lyt
set extraction_rules $platform_dir/rcx_patterns.rules
