# Hold repair after the leaf balancing
source flow/layout_common.tcl
source flow/clock_trunk.tcl

load_stage $::env(STAGE_DIR)/9_balanced.odb
set ::clock_tree_built 1
read_constraints_once constraints/gienah_efc_func.sdc
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/9_global_route
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Read the balanced clocks on the global routes
# The delay cells that the balancing put ahead of early leaves move hold at those leaves' registers and macros.
# This session starts from the saved routes, because hold repair in the balancing's own session stopped on the
# delay cells' nets (EST-0104).
estimate_parasitics -global_routing
slack_summary "balanced"
set cells_before [llength [$block getInsts]]

# Repair hold in func, then with the scan enable free
global_route -start_incremental
set limits [list -max_buffer_percent $repair_max_buffer_percent -max_utilization $repair_max_utilization]
repair_timing -hold -hold_margin $hold_margin {*}$limits
slack_summary "after hold"
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin {*}$limits
read_constraints_once constraints/gienah_efc_func.sdc
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file ${reports}_congestion_hold.rpt
puts "[expr {[llength [$block getInsts]] - $cells_before}] cells added by the hold repair"

# Repair antennas
repair_antennas [lindex $antenna_diode 0] -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas -report_file ${reports}_antennas.txt
check_placement -verbose
global_connect

# Report timing on the routed estimate
estimate_parasitics -global_routing
slack_summary "global route"
clock_figures ${reports}_clocks.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > ${reports}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > ${reports}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_checks.txt
save_stage 9_global_route
