# Repair of the counter clear ECO on the routed database
source flow/layout_common.tcl
source flow/clock_trunk.tcl
source flow/corner_parasitics.tcl
source flow/eco_common.tcl
source flow/trunk_routing.tcl
source flow/clear_common.tcl

load_stage $::env(STAGE_DIR)/12_clear_routed.odb
set ::clock_tree_built 1
read_constraints_once constraints/gienah_efc_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/12_clear_repair

# Time the routed wires, with estimates for the nets that repair adds or changes
estimate_parasitics -placement
read_corner_spefs $::env(STAGE_DIR)/12_clear_routed.spef
slack_summary "routed"
report_checks -path_delay max -through [get_nets eco_clear_*] -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > ${reports}_setup_before.txt
report_checks -path_delay min -through [get_nets eco_clear_*] -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > ${reports}_hold_before.txt

# Count the misses against the ECO's margins, in func and with the test pins free
# Aim at the ECO's setup target and keep hold margin against the sign-off extraction. Both margins lie below the
# base's own slack (+0.288 ns setup, +0.060 ns hold at the fast corner), so repair never reaches for a base path.
set clear_setup_margin 0.15
set clear_hold_margin 0.03
proc clear_misses {label report} {
    global clear_setup_margin clear_hold_margin
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set handle [open $report]
    set electrical [string length [string trim [read $handle]]]
    close $handle
    set setup [sta::worst_slack -max]
    set hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    puts [format "%s: worst setup %.3f ns, hold %.3f ns, %s" $label $setup $hold \
        [expr {$electrical ? "electrical misses in $report" : "no electrical miss"}]]
    return [expr {$setup < $clear_setup_margin || $hold < $clear_hold_margin || $electrical > 0}]
}
set misses [clear_misses func ${reports}_checks_before.txt]
unset_case_analysis [get_ports {scan_en test_mode}]
incr misses [clear_misses "test pins free" ${reports}_checks_shift_before.txt]
read_constraints_once constraints/gienah_efc_func.sdc

# Repair the ECO's own cells and nets where they miss, the base being dont_touch since the ECO
if {$misses == 0} {
    puts "nothing to repair: every path and net meets the ECO's margins"
} else {
    record_layout
    set base_names {}
    foreach inst [$block getInsts] {
        dict set base_names [$inst getName] 1
    }
    global_route -start_incremental
    hold_base_nets 1
    repair_all $clear_setup_margin $clear_hold_margin
    estimate_parasitics -placement
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
    read_constraints_once constraints/gienah_efc_func.sdc

    # Place what repair added
    set new_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $base_names [$inst getName]]} {
            lappend new_cells $inst
        }
    }
    puts "[llength $new_cells] cells added by repair"
    legalize_new_cells $new_cells
    global_connect
    hold_base_nets 0
    drop_changed_wires
    check_trunk_wires
    global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt
}
save_stage 12_clear_repair_changed
