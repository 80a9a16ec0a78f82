# Clock trunk routing
source flow/layout_common.tcl
source flow/trunk_routing.tcl

load_stage $::env(STAGE_DIR)/$::env(INPUT).odb
set reports $::env(STAGE_DIR)/$::env(OUTPUT)
if {[llength [[ord::get_db_block] getObstructions]]} {
    error "routing obstructions in the database before the trunk's room is kept"
}

# Keep the room of the routed trunk nets, then route the rest of the trunk and keep its room too
reserve_trunks
route_trunks $reports
reserve_trunks
save_stage $::env(OUTPUT)
