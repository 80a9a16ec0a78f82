# Counter clear ECO
source flow/layout_common.tcl
source flow/clock_trunk.tcl
source flow/eco_common.tcl
source flow/trunk_routing.tcl
source flow/clear_common.tcl

load_stage $::env(START_DIR)/final.odb
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/12_clear
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set eco_cells {}
set new_nets {}
set base_names {}
foreach inst [$block getInsts] {
    dict set base_names [$inst getName] 1
}
record_layout
index_registers
global_route -start_incremental

# Registers of the counter pairs and the status pulses that they count
# A lane counter adds the pulses of all four lanes in one cycle
set counters {
    frames_count 0 frame_done
    skipped_count 0 strobe_skipped
    corrected_count 1 corrected
    uncorrectable_count 1 u_merge.uncorrectable
    dropped_count 2 throttle_dropped
    truncated_count 2 truncated
    forced_count 3 forced_close
    early_count 3 early_marker
    order_count 4 order_error
    overflow_count 4 overflow
    discarded_count 5 discarded
}
set lane_counters {forced_count early_count order_count overflow_count discarded_count}
set clear_bits 6
set clear_first 57

set scan_flop_cell sg13g2_sdfrbpq_1

# Take of the held copy in the core, the enable of the gate of the core's configuration
set take [pin_net [clock_gate_of [register cfg_valid]] GATE]
set counter_place [centroid [registers_of {u_regs.*_count\[*}]]

# Hang the held clear bits on leaves of the held copy's own gate
set held_flops [registers_of {u_regs.held_settings\[*}]
set held_leaves [lsort -unique [lmap inst $held_flops {pin_net $inst CLK}]]
set held_place [centroid $held_flops]
set tie [add_cell sg13g2_tiehi eco_clear_held_tie {} $held_place]
set held_new {}
for {set bit 0} {$bit < $clear_bits} {incr bit} {
    set index [expr {$clear_first + $bit}]
    lappend held_new [hang_flop "u_regs.held_settings\\\[$index\\\]\$_DFF_P_" $held_leaves $held_place $tie]
}

# Hang the armed clear bits of the working copy on ungated leaves of the fabric clock
set fabric_leaves {}
foreach net [find_leaf_nets] {
    if {[leaf_tree $net] eq "clk_fab"} {
        lappend fabric_leaves $net
    }
}
set work_place [centroid [registers_of {u_regs.work\[*}]]
set work_reset [pin_net [register u_regs.work\[0\]] RESET_B]
set work_new {}
for {set bit 0} {$bit < $clear_bits} {incr bit} {
    set index [expr {$clear_first + $bit}]
    lappend work_new [hang_flop "u_regs.work\\\[$index\\\]\$_DFF_PN0_" $fabric_leaves $work_place $work_reset]
}

# The held copy loads the working copy's clear bits
foreach held $held_new work $work_new {
    [$held findITerm D] connect [pin_net $work Q]
}

# Decode a word transfer to CLEAR at 0x018, in the address phase as the other registers decode theirs
set bus_place [center [register ahb_hreadyout]]
set address_high [add_cell sg13g2_nor4_1 eco_clear_address_high [list A [port_net ahb_haddr\[11\]] \
    B [port_net ahb_haddr\[10\]] C [port_net ahb_haddr\[9\]] D [port_net ahb_haddr\[8\]]] $bus_place]
set address_middle [add_cell sg13g2_nor4_1 eco_clear_address_middle [list A [port_net ahb_haddr\[7\]] \
    B [port_net ahb_haddr\[6\]] C [port_net ahb_haddr\[5\]] D [port_net ahb_haddr\[2\]]] $bus_place]
set address_low [add_cell sg13g2_nor4_1 eco_clear_address_low [list A [port_net ahb_haddr\[1\]] \
    B [port_net ahb_haddr\[0\]] C [port_net ahb_hsize\[2\]] D [port_net ahb_hsize\[0\]]] $bus_place]
set word [add_cell sg13g2_and4_1 eco_clear_word [list A $address_high B $address_middle C $address_low \
    D [port_net ahb_hsize\[1\]]] $bus_place]
set transfer [add_cell sg13g2_and4_1 eco_clear_transfer [list A $word B [port_net ahb_hsel] \
    C [port_net ahb_hready] D [port_net ahb_htrans\[1\]]] $bus_place]
set free [add_cell sg13g2_nor2b_1 eco_clear_free [list A [register_q u_regs.snapshot_wait] \
    B_N [port_net ahb_haddr\[4\]]] $bus_place]
set clear_access [add_cell sg13g2_and3_1 eco_clear_access [list A $transfer B [port_net ahb_haddr\[3\]] C $free] \
    $bus_place]
set clear_write [add_cell sg13g2_and2_1 eco_clear_write [list A $clear_access B [port_net ahb_hwrite]] $bus_place]
set clear_read [add_cell sg13g2_nor2b_1 eco_clear_read [list A [port_net ahb_hwrite] B_N $clear_access] $bus_place]

# Decode a read of ID at 0x000, whose value changes from 0xEFC00001 to 0xEFC00002
set id_low [add_cell sg13g2_nor3_1 eco_clear_id_low [list A [port_net ahb_haddr\[3\]] B [port_net ahb_haddr\[4\]] \
    C [register_q u_regs.snapshot_wait]] $bus_place]
set id_access [add_cell sg13g2_and2_1 eco_clear_id_access [list A $transfer B $id_low] $bus_place]
set id_read [add_cell sg13g2_nor2b_1 eco_clear_id_read [list A [port_net ahb_hwrite] B_N $id_access] $bus_place]

# Answer the access with OKAY and take the write into the data phase
proc patch_d {inst master name other} {
    set old [pin_net $inst D]
    if {$master eq "sg13g2_nor2b_1"} {
        set new [add_cell $master $name [list A $other B_N $old] [center $inst]]
    } else {
        set new [add_cell $master $name [list A $old B $other] [center $inst]]
    }
    rewire $inst D $new
}
patch_d [register ahb_hreadyout] sg13g2_or2_1 eco_clear_ready $clear_access
patch_d [register ahb_hresp] sg13g2_nor2b_1 eco_clear_okay $clear_access
patch_d [register u_regs.write_phase] sg13g2_or2_1 eco_clear_write_phase $clear_write
patch_d [register u_regs.write_index\[0\]] sg13g2_nor2b_1 eco_clear_write_index_0 $clear_write
patch_d [register u_regs.write_index\[1\]] sg13g2_or2_1 eco_clear_write_index_1 $clear_write
patch_d [register u_regs.write_index\[2\]] sg13g2_or2_1 eco_clear_write_index_2 $clear_write

# Open the read data register's gate for a read of CLEAR, whose data is zero
proc patch_gates {flops master name other} {
    set gates {}
    foreach inst $flops {
        set gate [clock_gate_of $inst]
        if {$gate eq ""} {
            error "[$inst getName] has no clock gate"
        }
        dict set gates [$gate getName] $gate
    }
    set enables {}
    dict for {gate_name gate} $gates {
        dict lappend enables [pin_net $gate GATE] $gate
    }
    set count 0
    dict for {enable gates_of} $enables {
        set opened [add_cell $master ${name}_$count [list A $enable B $other] [center [lindex $gates_of 0]]]
        foreach gate $gates_of {
            rewire $gate GATE $opened
        }
        incr count
    }
    puts "$name: [dict size $gates] gates on $count enables"
}
set read_data [registers_of {ahb_hrdata\[*}]
patch_gates $read_data sg13g2_or2_1 eco_clear_read_gate $clear_read

# Read the new ID, whose two low bits change
patch_d [register ahb_hrdata\[0\]] sg13g2_nor2b_1 eco_clear_id_0 $id_read
patch_d [register ahb_hrdata\[1\]] sg13g2_or2_1 eco_clear_id_1 $id_read

# Arm the clear bits of a CLEAR write in its data phase, and take them out when the held copy loads
set work_index [list [register_q u_regs.write_index\[0\]] [register_q u_regs.write_index\[1\]] \
    [register_q u_regs.write_index\[2\]]]
set high_index [add_cell sg13g2_and3_1 eco_clear_data_phase [list A [register_q u_regs.write_phase] \
    B [lindex $work_index 1] C [lindex $work_index 2]] $work_place]
set arming [add_cell sg13g2_nor2b_1 eco_clear_arming [list A [lindex $work_index 0] B_N $high_index] $work_place]
set held_load [net_named u_regs.held_load]
for {set bit 0} {$bit < $clear_bits} {incr bit} {
    set inst [lindex $work_new $bit]
    set kept [add_cell sg13g2_nor2b_1 eco_clear_kept_$bit [list A $held_load B_N [pin_net $inst Q]] [center $inst]]
    set next [add_cell sg13g2_a21o_1 eco_clear_next_$bit [list A1 $arming A2 [port_net ahb_hwdata\[$bit\]] \
        B1 $kept] [center $inst]]
    [$inst findITerm D] connect $next
}

# Clear the selected pairs in the cycle of the take, through one buffer on the take
set take_copy [add_cell sg13g2_buf_1 eco_clear_take [list A $take] $counter_place]
set clear {}
for {set bit 0} {$bit < $clear_bits} {incr bit} {
    lappend clear [add_cell sg13g2_and2_1 eco_clear_pair_$bit [list A $take_copy B [pin_net [lindex $held_new $bit] Q]] \
        $counter_place]
}

# Count of the lanes that pulse in one cycle
proc lane_count {name pulse location} {
    set lanes [lmap lane {0 1 2 3} {net_named "g_lane\[$lane\].u_lane.$pulse"}]
    lassign $lanes p0 p1 p2 p3
    set low [add_cell sg13g2_xor2_1 ${name}_low [list A $p0 B $p1] $location]
    set high [add_cell sg13g2_xor2_1 ${name}_high [list A $p2 B $p3] $location]
    set odd [add_cell sg13g2_xor2_1 ${name}_odd [list A $low B $high] $location]
    set mixed [add_cell sg13g2_and2_1 ${name}_mixed [list A $low B $high] $location]
    set low_pair [add_cell sg13g2_and2_1 ${name}_low_pair [list A $p0 B $p1] $location]
    set high_pair [add_cell sg13g2_and2_1 ${name}_high_pair [list A $p2 B $p3] $location]
    set four [add_cell sg13g2_and2_1 ${name}_four [list A $low_pair B $high_pair] $location]
    set pairs [add_cell sg13g2_or3_1 ${name}_pairs [list A $mixed B $low_pair C $high_pair] $location]
    set two [add_cell sg13g2_nor2b_1 ${name}_two [list A $four B_N $pairs] $location]
    return [list $odd $two $four]
}

# Restart each counter of a cleared pair at its own cycle's count, and open its gate for the clear
foreach {counter pair pulse} $counters {
    set flops [registers_of "u_regs.$counter\\\[*"]
    if {[llength $flops] != 16} {
        error "u_regs.$counter has [llength $flops] registers, not 16"
    }
    set place [centroid $flops]
    if {$counter in $lane_counters} {
        set amount [lane_count eco_clear_${counter}_lanes $pulse $place]
    } else {
        set amount [list [net_named $pulse]]
    }
    set clear_pair [lindex $clear $pair]
    for {set bit 0} {$bit < 16} {incr bit} {
        set inst [register u_regs.$counter\[$bit\]]
        set old [pin_net $inst D]
        if {$bit < [llength $amount]} {
            set new [add_cell sg13g2_mux2_1 eco_clear_${counter}_$bit [list A0 $old A1 [lindex $amount $bit] \
                S $clear_pair] [center $inst]]
        } else {
            set new [add_cell sg13g2_nor2b_1 eco_clear_${counter}_$bit [list A $clear_pair B_N $old] [center $inst]]
        }
        rewire $inst D $new
    }
    patch_gates $flops sg13g2_or2_1 eco_clear_${counter}_gate $clear_pair
}

# Stitch each new flop into the nearest chain of its domain, ahead of the chain's flop nearest to it
# A synchronizer's first stage and the flop that follows it on the chain are passed over, so that each first stage
# still feeds its second stage along the chain
set domains {}
dict for {bit inst} $registers {
    if {[string match *.stage1* $bit] || [string match *.stage1* [scan_source $inst]]} {
        continue
    }
    dict lappend domains [lindex [clock_source [pin_net $inst CLK]] 0] $inst
}

# Give each group of new flops a scan enable buffer of its own beside it, fed from the scan enable of the nearest
# flop of its domain
set scan_enables {}
foreach {group name} [list $held_new eco_clear_held_scan_enable $work_new eco_clear_work_scan_enable] {
    set place [centroid $group]
    set source [pin_net [nearest_flop [lindex $group 0] $place $domains] SCE]
    set enable [add_cell sg13g2_buf_1 $name [list A $source] $place]
    foreach inst $group {
        dict set scan_enables $inst $enable
    }
}
set stitched {}
foreach inst [concat $held_new $work_new] {
    set next [nearest_flop $inst [center $inst] $domains]
    [$inst findITerm SCD] connect [pin_net $next SCD]
    rewire $next SCD [pin_net $inst Q]
    [$inst findITerm SCE] connect [dict get $scan_enables $inst]
    lappend stitched [list [plain [$inst getName]] [plain [$next getName]]]
}
set handle [open $::env(STAGE_DIR)/scan_insertions.txt w]
foreach pair $stitched {
    puts $handle [join $pair "\t"]
}
close $handle
puts "[llength $eco_cells] cells added by the patch"

# Hold every base cell and net as it is
lift_fill
foreach inst [$block getInsts] {
    if {[dict exists $base_names [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
hold_base_nets 1

# Buffer the new nets that exceed the fanout, slew or capacitance limits
set ::clock_tree_built 1
read_constraints_once constraints/gienah_efc_func.sdc
estimate_parasitics -placement
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin

# Place the new cells in free sites beside their loads
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $base_names [$inst getName]]} {
        lappend new_cells $inst
    }
}
legalize_new_cells $new_cells

# Stop where a new flop lies beyond the stray distance of its leaf buffer
foreach inst [concat $held_new $work_new] {
    set leaf [[pin_net $inst CLK] getFirstOutput]
    set reach [microns [distance [center $inst] [center [$leaf getInst]]]]
    puts [format "%s on leaf %s, %.1f um from its buffer" [plain [$inst getName]] [[$leaf getInst] getName] $reach]
    if {$reach > $clock_stray_distance} {
        error "[plain [$inst getName]] lies [format %.1f $reach] um from its leaf buffer, beyond $clock_stray_distance um"
    }
}

# Keep the fill out until the final stage, so that routing can place its antenna diodes
write_fill $::env(STAGE_DIR)/12_clear_fill.tsv
global_connect

# Drop the wires of the nets whose pins changed, and route them globally
hold_base_nets 0
drop_changed_wires
check_trunk_wires
global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt
puts "[llength $new_cells] cells added in all"
save_stage 12_clear_changed
