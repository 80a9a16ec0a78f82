# Clock tree synthesis
source flow/layout_common.tcl
source flow/clock_trunk.tcl

load_stage $::env(STAGE_DIR)/6_place.odb constraints/gienah_efc_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_wire_rc -clock -layer $clock_estimate_layer
set block [ord::get_db_block]
set trunk_nets {}
set tap_nets {}
set register_taps {}
set delay_cells {}

# Find the macros and the channels they face
set buckets {}
set queues {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_256x48_c2_bm_bist {
            lappend buckets $inst
        }
        RM_IHPSG13_2P_256x32_c2_bm_bist {
            lappend queues $inst
        }
    }
}
set column_right 0.0
set ribs {}
for {set lane 0} {$lane < 4} {incr lane} {
    set lower ""
    set upper ""
    foreach inst $buckets {
        if {[regexp "u_bank_${lane}_(\\d)" [$inst getName] -> bank]} {
            set column_right [expr {max($column_right, [microns [[$inst getBBox] xMax]])}]
            if {$bank == 0} {
                set lower [$inst getBBox]
            } else {
                set upper [$inst getBBox]
            }
        }
    }
    if {$lower eq "" || $upper eq ""} {
        error "lane $lane has no bucket pair"
    }
    dict set ribs clk_core_lane_$lane [microns [expr {([$lower yMax] + [$upper yMin]) / 2}]]
    if {$lane == 0} {
        set lane_top [microns [$upper yMax]]
    }
}
set queue_left [microns [lindex [lsort -integer [lmap inst $queues {[$inst getBBox] xMin}]] 0]]
set queue_bottom [microns [lindex [lsort -integer [lmap inst $queues {[$inst getBBox] yMin}]] 0]]
set queue_boxes [lsort -integer -index 0 [lmap inst $queues {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]]
set queue_channel [microns [expr {([lindex $queue_boxes 0 1] + [lindex $queue_boxes 1 0]) / 2}]]
set top_rib [expr {($lane_top + $queue_bottom) / 2.0}]
dict set ribs clk_core_top $top_rib
dict set ribs clk_core_queue $queue_channel
set spine_x [expr {$column_right + $macro_halo + 4.0}]
puts [format "spine at x %.1f um, ribs at y %s um" $spine_x [join [lmap {name y} $ribs {format %.1f $y}] ", "]]

# Take the macro clock pins off the ports until the registers' tree exists
set macro_pins {}
foreach inst [concat $buckets $queues] {
    foreach clock {clk_core clk_dl} {
        set pin [macro_clock_pin $inst $clock]
        if {$pin ne ""} {
            $pin disconnect
            lappend macro_pins $inst $pin $clock
        }
    }
}

# Give spread clock gates local copies
split_spread_gates $clock_gate_span $clock_gate_min_group

# Build the core trunk
# The clock drops from its pin west of the queue to the gap above lane 0, where the head buffer drives the spine.
# The spine runs down the gap east of the bucket column, with a junction at each rib, and the queue's junction
# sits west of the queue.
set core_net [[$block findBTerm clk_core] getNet]
lassign [center_of [$block findBTerm clk_core]] pin_x pin_y
set pin_x [microns $pin_x]
set core_sinks [register_sinks $core_net]
set head [trunk_buffer clk_core_head $clock_spine_buffer $pin_x $top_rib $core_net]
set rib_sinks {}
foreach sink $core_sinks {
    set y [microns [lindex [sink_location $sink] 1]]
    set nearest ""
    dict for {name rib_y} $ribs {
        if {$nearest eq "" || abs($y - $rib_y) < abs($y - [dict get $ribs $nearest])} {
            set nearest $name
        }
    }
    dict lappend rib_sinks $nearest $sink
}
dict for {name y} $ribs {
    set x [expr {$name eq "clk_core_queue" ? $queue_left - 10.0 : $spine_x}]
    set junction [trunk_buffer ${name}_junction $clock_junction_buffer $x $y $head]
    rib_taps $name $junction $y [dict get $rib_sinks $name]
}

# Build the fabric and downlink trunks
# Each is a root buffer at its pin and taps at the middle of its registers
set core [$block getCoreArea]
foreach clock {clk_fab clk_dl} {
    set net [[$block findBTerm $clock] getNet]
    lassign [center_of [$block findBTerm $clock]] x y
    set x [expr {min(max([microns $x], [microns [$core xMin]] + 5.0), [microns [$core xMax]] - 5.0)}]
    set y [expr {min(max([microns $y], [microns [$core yMin]] + 5.0), [microns [$core yMax]] - 5.0)}]
    set sinks [register_sinks $net]
    set root [trunk_buffer ${clock}_root $clock_junction_buffer $x $y $net]
    set sum 0
    foreach sink $sinks {
        incr sum [lindex [sink_location $sink] 1]
    }
    rib_taps $clock $root [microns [expr {$sum / [llength $sinks]}]] $sinks
}
detailed_placement

# Build the trees below the taps and the clock gates
# Every gate drives at least 16 registers, so each gets a buffer level of its own. The tree builder's own latency
# balancing stops the session without a message once it is given the nets, so the delay cells above balance instead.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "[llength $trunk_nets] trunk nets, [llength $tap_nets] taps, [llength $gated_nets] gated nets"
foreach name [concat $tap_nets $gated_nets] {
    if {[$block findNet $name] eq "NULL"} {
        error "clock net $name is missing"
    }
}
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets]] \
    -buf_list $clock_leaf_buffers \
    -root_buf $clock_tap_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $clock_leaf_sinks \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none \
    -no_insertion_delay

# Follow every clock gate with a buffer
buffer_gate_outputs [lindex $clock_leaf_buffers 0]

# Split the clock nets over the fanout limit, and leaves over their sink count
# The tree builder leaves some small trees as one buffer driving all their sinks
split_full_clock_nets

# Move stray registers
set leaf_nets [find_leaf_nets]
move_stray_sinks $leaf_nets $clock_stray_distance

# Give each macro clock pin a leaf of its own on a register tap of its rib
# A bucket takes its lane's taps, the queue's core pins the queue rib's, and its downlink pins the downlink's
set macro_leaves {}
foreach {inst pin clock} $macro_pins {
    if {$clock eq "clk_dl"} {
        set rib clk_dl
    } elseif {$inst in $queues} {
        set rib clk_core_queue
    } elseif {[regexp {u_bank_(\d)_\d} [$inst getName] -> lane]} {
        set rib clk_core_lane_$lane
    } else {
        error "no rib for [$inst getName]/[[$pin getMTerm] getName]"
    }
    macro_leaf $inst $pin [lsearch -all -inline -regexp $register_taps "^${rib}_tap_\\d+_clock\$"]
}
remove_idle_buffers
move_far_leaf_buffers [find_leaf_nets] $clock_stray_distance

# Move stray registers again towards the leaf buffers as moved
# A leaf buffer that the tree builder left beside its gate moves to its registers only now, and a register hung
# on a sibling leaf could then stay far from its own: one run left u_out_queue.write_address[0] 212 um from its
# leaf buffer and 227 ps of clock pin slew at the typical corner, while two sibling leaves stood within 80 um.
# Distances count from the legal places, since a buffer left inside a macro's halo lands on one of its sides.
detailed_placement
move_stray_sinks [find_leaf_nets] $clock_stray_distance

# Split leaves at macros
# In release 1.1 a leaf buffer moved to the middle of its registers landed inside the output queue, the stray pass
# kept two registers 87 and 96 um from that spot, and the legalizer then put the buffer below the macro with the
# registers above it, so the leaf took 800 um of wire around the macro and 147 ps at the typical corner.
split_leaves_at_macros [find_leaf_nets]

# Split again where a new leaf took the last room on its input net
# One run left a tap's first buffer driving 9 leaves after such a split.
split_full_clock_nets
remove_idle_buffers
detailed_placement
check_leaf_sides [find_leaf_nets]
check_macro_leaves $macro_leaf_reach

# Measure the tree with propagated clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $::env(STAGE_DIR)/7_cts
clock_figures ${reports}_clocks_untrimmed.txt

# Delay early clock gates
# The gated trees differ by their size and spread. Put delay cells ahead of each gate whose registers arrive early
# against its domain's target, a high percentile of the gates' mean arrivals, so that the gated registers arrive
# together. Correct each choice once with the delays measured in place.
proc domain_of {net_name} {
    return [lindex [regexp -inline {^clk_[a-z]+} $net_name] 0]
}
set gate_arrivals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        set clock [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
        dict lappend gate_arrivals $clock [list $inst [tap_arrival [[$inst findITerm GCLK] getNet]]]
    }
}
set targets {}
dict for {clock entries} $gate_arrivals {
    set sorted [lsort -real [lmap entry $entries {lindex $entry 1}]]
    dict set targets $clock [lindex $sorted [expr {round($clock_gate_percentile * ([llength $sorted] - 1))}]]
    puts [format "%s gates: mean arrival %.3f to %.3f ns, target %.3f ns" $clock [lindex $sorted 0] [lindex $sorted end] \
        [dict get $targets $clock]]
}
set gate_chains {}
dict for {clock entries} $gate_arrivals {
    foreach entry $entries {
        lassign $entry inst arrival
        set deficit [expr {[dict get $targets $clock] - $arrival}]
        if {$deficit < $clock_gate_tolerance} {
            continue
        }
        set masters [delay_choice $deficit $clock_delay_estimates]
        if {[llength $masters]} {
            set name clock_gate_delay_[dict size $gate_chains]
            dict set gate_chains $name [list $inst $clock [delay_ahead [$inst findITerm CLK] $masters $name]]
        }
    }
}
estimate_parasitics -placement
set measured {}
dict for {name chain} $gate_chains {
    foreach cell [lindex $chain 2] {
        set inst [$block findInst $cell]
        set delay [expr {[get_property [timer_pin [$inst findITerm X]] arrival_max_rise] \
            - [get_property [timer_pin [$inst findITerm A]] arrival_max_rise]}]
        dict lappend measured [[$inst getMaster] getName] $delay
    }
}
set delays {}
dict for {master values} $measured {
    dict set delays $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-22s measured delay %.3f ns over %d cells" $master [dict get $delays $master] [llength $values]]
}
foreach {master estimate} $clock_delay_estimates {
    if {![dict exists $delays $master]} {
        dict set delays $master $estimate
    }
}
dict for {name chain} $gate_chains {
    lassign $chain inst clock cells
    set current 0.0
    foreach cell $cells {
        set current [expr {$current + [dict get $delays [[[$block findInst $cell] getMaster] getName]]}]
    }
    set deficit [expr {[dict get $targets $clock] - [tap_arrival [[$inst findITerm GCLK] getNet]] + $current}]
    foreach cell $cells master [delay_choice $deficit $delays [llength $cells]] {
        [$block findInst $cell] swapMaster [[ord::get_db] findMaster $master]
    }
}
puts "[dict size $gate_chains] clock gates delayed"

# Trim the delay of each ungated tap
# Time every tap with each pair of delay cells, then give each tap the pair that brings its registers nearest the
# target of its domain
set arrivals {}
foreach pair $clock_delay_pairs {
    foreach cells $delay_cells {
        foreach cell $cells master $pair {
            [$block findInst $cell] swapMaster [[ord::get_db] findMaster $master]
        }
    }
    estimate_parasitics -placement
    foreach name $register_taps {
        dict set arrivals $name $pair [tap_arrival [$block findNet $name]]
    }
}
foreach name $register_taps cells $delay_cells {
    set target [dict get $targets [domain_of $name]]
    set best ""
    dict for {pair arrival} [dict get $arrivals $name] {
        if {$best eq "" || abs($arrival - $target) < abs([dict get $arrivals $name $best] - $target)} {
            set best $pair
        }
    }
    foreach cell $cells master $best {
        [$block findInst $cell] swapMaster [[ord::get_db] findMaster $master]
    }
    puts [format "%-24s %-44s arrival %.3f ns, target %.3f ns" $name $best [dict get $arrivals $name $best] $target]
}
detailed_placement
estimate_parasitics -placement
clock_figures ${reports}_clocks.txt

# Check and save
check_placement -verbose
report_check_types -max_fanout -violators > ${reports}_fanout.txt
set handle [open ${reports}_trunk_nets.txt w]
puts $handle [join $trunk_nets "\n"]
close $handle
save_stage 7_cts
