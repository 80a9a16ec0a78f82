# Routing of the repaired nets
source flow/layout_common.tcl
source flow/trunk_routing.tcl

load_stage $::env(STAGE_DIR)/$::env(INPUT).odb
set reports $::env(STAGE_DIR)/$::env(OUTPUT)
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
if {[llength [[ord::get_db_block] getObstructions]]} {
    error "routing obstructions in the database before the trunk's room is kept"
}

# Keep the room of the routed trunk nets
reserve_trunks
set kept {}
set changed {}
foreach net [trunk_nets] {
    if {[odb::dbIntProperty_find $net trunk_wire] ne "NULL"} {
        lappend kept $net
    } elseif {[$net getWire] eq "NULL"} {
        lappend changed $net
    }
}
puts "clock trunk: [llength $changed] changed trunk nets routed with the other nets"

# Route the changed nets around the kept room, and repair antennas
# A trunk net that the repair changed is routed here with the whole signal range. Routed on Metal4 and Metal5 alone
# among the finished wires, 51 such nets (delay cells ahead of leaf buffers) went 257, 232, 207, 103, 79, 65, 58
# markers and were stopped, and with the other nets' wires lifted from their guides they stalled at 5 markers
# against the kept room on Metal4.
set signal_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        lappend signal_nets $net
    }
}
set pending [expr {[llength [unrouted_nets $signal_nets]] - [llength $kept]}]
puts "detailed route: $pending unrouted nets"
if {$pending > 0} {
    set held [hold_guides $kept]
    route_with_antennas $reports
    restore_guides $held
    puts "detailed route: [router_markers ${reports}_drc.rpt] markers"
}

# Attach the kept trunk wires again
restore_trunks
set trunk [trunk_nets]
puts "clock trunk: [llength [stray_trunks $trunk]] trunk nets with wire off the trunk layers"
check_routed_nets

# Check antennas with the trunk in place
check_antennas -report_file ${reports}_antennas.txt
save_stage $::env(OUTPUT)
