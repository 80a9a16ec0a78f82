# Detailed routing
source flow/layout_common.tcl

load_stage $::env(STAGE_DIR)/9_global_route.odb
set reports $::env(STAGE_DIR)/10_detail_route
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Route
set route_options [list -output_drc ${reports}_drc.rpt -droute_end_iter $route_end_iterations -verbose 1]
detailed_route {*}$route_options

# Repair antennas on the routed wires
# The detailed routes differ from the global ones, so nets that passed at global routing can break the rule here
for {set round 0} {$round < $antenna_route_rounds && [check_antennas]} {incr round} {
    repair_antennas [lindex $antenna_diode 0] -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_options
}
check_antennas -report_file ${reports}_antennas.txt
save_stage 10_detail_route

# Count the router's markers
set markers 0
if {[file exists ${reports}_drc.rpt]} {
    set handle [open ${reports}_drc.rpt]
    foreach line [split [read $handle] "\n"] {
        if {[string match violation* [string trim $line]]} {
            incr markers
        }
    }
    close $handle
}
puts "detailed route: $markers markers"
