# Floorplan
source flow/common.tcl

load_kit
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design $design
read_constraints constraints/gienah_efc_func.sdc

# Remove the buffers of technology mapping, which repair rebuilds from placed wires
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc snap {value grid} {
    return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000.0) / 1000.0}]
}

# Find macros
set buckets {}
set queues {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch [$master getName] {
        RM_IHPSG13_1P_256x48_c2_bm_bist {
            lappend buckets $inst
            set macro_area [expr {$macro_area + $area}]
        }
        RM_IHPSG13_2P_256x32_c2_bm_bist {
            lappend queues $inst
            set macro_area [expr {$macro_area + $area}]
        }
        default {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
if {[llength $buckets] != 8 || [llength $queues] != 2} {
    error "expected 8 bucket and 2 queue macros, found [llength $buckets] and [llength $queues]"
}

# Report the utilization that the fixed core gives this netlist
set expected [expr {($cell_area * $placed_area_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "expected utilization after placement %.1f%%, outline fixed at %.0f%%" [expr {100.0 * $expected}] \
    [expr {100.0 * $target_utilization}]]
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Align tracks with the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Size the lane strip
# Give the west strip the lanes' own area at the strip's density over the height of the bucket column
set bucket_master [[lindex $buckets 0] getMaster]
set bucket_width [um [$bucket_master getWidth]]
set bucket_height [um [$bucket_master getHeight]]
set pair_height [expr {2 * $bucket_height + $pin_channel}]
set column_height [expr {4 * $pair_height + 3 * $pair_gap}]
set lane_area 0.0
foreach inst [$block getInsts] {
    if {[string match *u_lane.* [$inst getName]]} {
        set master [$inst getMaster]
        set lane_area [expr {$lane_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set strip_width [expr {max($lane_strip_min_width, $lane_area * $placed_area_growth / $lane_strip_density / $column_height)}]
set strip_width [snap $strip_width $site_width]
puts [format "lane area %.0f um2, west strip %.1f um" $lane_area $strip_width]

# Place the bucket column
# Each lane's pair faces its pin channel, bank 1 above in N and bank 0 below in FS, lane 0 at the north
set column_left [snap [expr {$core_left + $strip_width}] $site_width]
set column_bottom [snap [expr {$core_bottom + $south_clearance}] $row_height]
set lane_bands {}
foreach inst $buckets {
    if {![regexp {u_bank_(\d)_(\d)} [$inst getName] -> lane bank]
        && ![regexp {\[(\d)\\?\]\.u_bank_(\d)} [$inst getName] -> lane bank]} {
        error "can't read lane and bank from [$inst getName]"
    }
    set pair_bottom [expr {$column_bottom + (3 - $lane) * ($pair_height + $pair_gap)}]
    dict set lane_bands $lane [list $pair_bottom [expr {$pair_bottom + $pair_height}]]
    if {$bank == 1} {
        set y [expr {$pair_bottom + $bucket_height + $pin_channel}]
        set orientation R0
    } else {
        set y $pair_bottom
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $column_left $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
set column_top [expr {$column_bottom + $column_height}]

# Place the output queue
# The pair faces its shared channel in the north-east, clear of the east edge for the write bus and the clock
set queue_master [[lindex $queues 0] getMaster]
set queue_width [um [$queue_master getWidth]]
set queue_height [um [$queue_master getHeight]]
set queue_left [snap [expr {$core_right - $queue_east_clearance - $queue_width}] $site_width]
set queue_top [expr {$core_top - $macro_halo}]
set queue_bottom [expr {$queue_top - 2 * $queue_height - $pin_channel}]
if {$queue_bottom - $column_top < $queue_lane_gap_min} {
    error [format "the output queue leaves %.1f um above lane 0, under %.1f um" [expr {$queue_bottom - $column_top}] $queue_lane_gap_min]
}
foreach inst $queues {
    if {![regexp {u_bank_(\d)} [$inst getName] -> bank]} {
        error "can't read the bank from [$inst getName]"
    }
    if {$bank == 1} {
        place_macro -macro_name [$inst getName] -location [list $queue_left [expr {$queue_top - $queue_height}]] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $queue_left $queue_bottom] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

check_macros

# Cut rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep cells out of the channels between pairs until placement shows where logic belongs
proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create $::block [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
        [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
    $blockage setSoft
}
set column_right [expr {$column_left + $bucket_width}]
for {set lane 1} {$lane < 4} {incr lane} {
    lassign [dict get $lane_bands $lane] bottom top
    soft_blockage $column_left $top $column_right [expr {$top + $pair_gap}]
}
soft_blockage $column_left $column_top $column_right [expr {$column_top + $pair_gap}]
soft_blockage [expr {$queue_left + $queue_width}] $queue_bottom $core_right $core_top

# Place the clock pins
# Each is 0.8 um deep, so that it holds the minimum metal area of 0.144 um2 at 0.2 um wide: the trunk reaches it
# by a via stack from Metal4 alone, and run release_f1305bd found the 0.6 um pins under that area (M2.d, M3.d)
set die_top $die_height
set die_right $die_width
set queue_channel [expr {$queue_bottom + $queue_height + $pin_channel / 2.0}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list [snap [expr {$queue_left - 20.0}] $site_width] $die_top] \
    -pin_size {0.2 0.8} -force_to_die_boundary
place_pin -pin_name clk_dl -layer $pin_layer_horizontal -location [list $die_right [snap $queue_channel 0.42]] \
    -pin_size {0.8 0.2} -force_to_die_boundary
place_pin -pin_name clk_fab -layer $pin_layer_vertical -location [list [snap [expr {$queue_left / 2.0}] $site_width] $die_top] \
    -pin_size {0.2 0.8} -force_to_die_boundary

# Place lane pins in their bands on the west edge
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return [lsort -dictionary -unique $names]
}
dict for {lane band} $lane_bands {
    lassign $band bottom top
    set_io_pin_constraint -region left:$bottom-$top \
        -pin_names [port_names [list lane${lane}_valid lane${lane}_data* lane${lane}_eof lane${lane}_ready]]
}

# Place the other pins by side
set north_end [expr {$queue_left - 40.0}]
set_io_pin_constraint -region top:$core_left-$north_end \
    -pin_names [port_names {ahb_* tc_* rst_core_n rst_fab_n rst_dl_n}]
set_io_pin_constraint -region right:$queue_bottom-$core_top -pin_names [port_names {dl_*}]
set_io_pin_constraint -region bottom:$core_left-$core_right -pin_names [port_names {scan_* test_mode}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Check and save
check_constraints $::env(STAGE_DIR)/2_floorplan_check_setup.txt
report_design_area
save_stage 2_floorplan
