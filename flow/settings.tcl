# Gienah-EFC flow settings

# Design and kit
set design gienah_efc
set flow_threads 8
set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set slow_cell_lib $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_$fast_corner.lib
set macro_count {RM_IHPSG13_1P_256x48_c2_bm_bist 8 RM_IHPSG13_2P_256x32_c2_bm_bist 2}
set macro_masters [dict keys $macro_count]
set site CoreSite
set row_height 3.78
set site_width 0.48

# Keep retention cells and the clock gates out of mapping and repair, as only the clock gating pass places gates
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}

# Synthesis
# Map for delay at about two thirds of the 7.142 ns core period, which leaves the rest for wires, the 10% late
# derate, the setup uncertainty and the scan mux that is added later.
set abc_delay_ps 4700
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# Gate register groups of 16 and more, each gate later followed by a buffer in the tree
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_pins GATE:CLK:GCLK
set clock_gate_test_pin SCE
set clock_gate_min_registers 16

# Floorplan
# The outline was fixed at RTL freeze from the frozen netlist: 956,973 um2 of cells grown by a quarter for scan
# flops, the clock tree, repair and about 1,200 hold delay cells, plus 759,332 um2 of macros, over 52%
# utilization, at 1.4 times as tall as wide, on the site and row grid
set target_utilization 0.52
set aspect_ratio 1.4
set placed_area_growth 1.25
set core_width 1638.72
set core_height 2290.68
set core_margin 15.0

set macro_halo 5.0
set pin_channel 80.0
set pair_gap 30.0
set queue_east_clearance 45.0
set lane_strip_density 0.60
set lane_strip_min_width 60.0
set south_clearance 30.0
set queue_lane_gap_min 30.0
set region_density_max 0.75
set utilization_tolerance 0.05
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power grid
set rail_width 0.44

# TopMetal1 stripes of each net every 100 um. On the placed design at 189 mW (0.2 activity on every input, slow
# corner) the worst static drop is 1.75% on VDD and 1.62% on VSS, under the 2% limit, at the rows below the lower
# queue macro. A finer pitch costs via stacks through Metal2 to Metal5 on every rail.
set stripe_width 3.2
set stripe_pitch 100.0
set stripe_offset 20.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Scan
set scan_max_chain 600
set scan_out_gate sg13g2_and2_1

# Placement
set tree_min_loads 1000
set tree_buffer sg13g2_buf_4
set tree_fanout 8
set place_density 0.60
set max_slew_margin 20
set max_cap_margin 20

# Spare cells
# A grid point gets a cluster where at least spare_min_free of its square is standard-cell rows, and a blocked
# point moves at most spare_shift_max to the nearest free spot
set spare_prefix spare_
set spare_pitch 200.0
set spare_reach 150.0
set spare_min_free 0.2
set spare_shift_max 80.0
set spare_rows 3
set spare_flop sg13g2_sdfrbpq_1
set spare_flops {clk_core 1 clk_fab 4 clk_dl 1}
set spare_gates {mux sg13g2_mux2_1 2 nand sg13g2_nand2_1 2 nor sg13g2_nor2_1 2 aoi sg13g2_a21oi_1 1 oai sg13g2_o21ai_1 1 xor sg13g2_xor2_1 1 inv sg13g2_inv_1 2 buf sg13g2_buf_2 1 diode sg13g2_antennanp 1}
set spare_tie_loads 8
set spare_domain_radius 100.0
set spare_domain_threshold 8
