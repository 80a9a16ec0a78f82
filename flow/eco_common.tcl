# Routed-database repair helpers

# Record each cell's master and place, and each net's pins
# A net whose pins change or move loses its wires later, so that only those nets are routed again
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient]]
    }
    return [lsort $pins]
}

proc record_layout {} {
    global cells_before nets_before
    set block [ord::get_db_block]
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets_before {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets_before [$net getName] [net_signature $net]
        }
    }
}

# Legalize the new and resized cells only
# Hold every unchanged cell in place while the detailed placer runs, then release it. A cell that moved or changed
# master stays free, or the placer stops on it.
proc legalize_changes {} {
    global cells_before
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
                && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

# Drop the wires of every changed net
proc drop_changed_wires {} {
    global cells_before nets_before
    set block [ord::get_db_block]
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
    puts "$added cells added, $changed nets to route again"
}
