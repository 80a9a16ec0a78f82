# Global routing
source flow/layout_common.tcl
source flow/clock_trunk.tcl

load_stage $::env(STAGE_DIR)/8_repair.odb
set ::clock_tree_built 1
read_constraints_once constraints/gienah_efc_func.sdc
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/9_global_route

# Find the trunk nets and give them double width and spacing on Metal4 and Metal5
lassign [find_trunk_nets] trunk leaves
assign_trunk_rule $trunk
puts "[llength $trunk] trunk nets on $clock_trunk_rule, $leaves leaf nets"

# Route
# Keep trunk nets on Metal4 and Metal5, since the router applies the clock layers to nets that clock no register
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file ${reports}_congestion.rpt -verbose

# Repair on the routed estimate
# Long control nets and the clock skew read worse on routed wires than on placement estimates
estimate_parasitics -global_routing
slack_summary "routed estimate"
global_route -start_incremental
repair_all $setup_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file ${reports}_congestion_repaired.rpt

# Delay the early leaves of each clock tree on the routed estimate
# The delay cells go ahead of leaf buffers, so they change trunk nets. Placed here, the trunk is routed with them;
# placed in the routed-database stage, they changed 51 trunk nets that no longer fitted on Metal4 and Metal5.
# They come after repair, because repair stops (EST-0104) once cells have been added outside it in the session, so
# the hold stage repairs what they move in a session of its own.
estimate_parasitics -global_routing
global_route -start_incremental
clock_figures ${reports}_clocks_before.txt
set leaf_nets [find_leaf_nets]
foreach clock {clk_core clk_fab clk_dl} {
    balance_leaves $clock $clock_skew_goal $clock_leaf_delays $clock_balance_rounds $macro_skew_goal
}
detailed_placement
lassign [find_trunk_nets] trunk leaves
puts "[assign_trunk_rule $trunk] new trunk nets behind the delay cells, [llength $trunk] trunk nets, $leaves leaf nets"
set handle [open ${reports}_trunk_nets.txt w]
puts $handle [join [lmap net $trunk {$net getName}] "\n"]
close $handle
global_route -end_incremental -congestion_report_file ${reports}_congestion_balanced.rpt
clock_figures ${reports}_clocks_balanced.txt
save_stage 9_balanced
