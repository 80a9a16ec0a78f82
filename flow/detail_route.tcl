# Detailed routing
source flow/layout_common.tcl
source flow/trunk_routing.tcl

load_stage $::env(STAGE_DIR)/$::env(INPUT).odb
set reports $::env(STAGE_DIR)/$::env(OUTPUT)
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Route every other net around the trunk's room, and repair antennas
route_around_trunks $reports

# Attach the trunk wires again
restore_trunks
set trunk [trunk_nets]
set open [unrouted_nets $trunk]
puts "clock trunk: [llength $open] trunk nets without wire, [llength [stray_trunks $trunk]] with wire off the trunk\
    layers"
if {[llength $open]} {
    error "[llength $open] trunk nets have no wire, [[lindex $open 0] getName] first"
}
check_routed_nets

# Check antennas with the trunk in place
check_antennas -report_file ${reports}_antennas.txt
save_stage $::env(OUTPUT)
