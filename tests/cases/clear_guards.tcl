# Counter clear ECO guards on bad inputs
source flow/layout_common.tcl
source flow/clock_trunk.tcl
source flow/trunk_routing.tcl
source flow/clear_common.tcl

load_stage $::env(ODB)
set failures 0

# Expect the trunk guard to stop once a trunk net has lost its wires
set trunk [lindex [trunk_nets] 0]
odb::dbWire_destroy [$trunk getWire]
if {[catch check_trunk_wires message]} {
    puts "PASS: the trunk guard stopped: $message"
} else {
    puts "FAIL: the trunk guard passed a trunk net without wires"
    incr failures
}

# Expect the leaf guard to stop and name the flop when no leaf has room
set new_nets {}
set full {}
foreach net [find_leaf_nets] {
    if {[loads $net] >= $clock_fanout} {
        lappend full $net
    }
}
if {[catch {hang_flop "eco_guard_flop" $full {0 0} [odb::dbNet_create [ord::get_db_block] eco_guard_reset]} message]} {
    puts "PASS: the leaf guard stopped: $message"
} else {
    puts "FAIL: the leaf guard hung a flop on a full leaf"
    incr failures
}
if {$failures} {
    error "$failures guards passed a bad input"
}
