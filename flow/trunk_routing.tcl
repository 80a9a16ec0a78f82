# Clock trunk routing

# Nets that carry the trunk rule
proc trunk_nets {} {
    global clock_trunk_rule
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule $clock_trunk_rule]
    if {$rule eq "NULL"} {
        error "no $clock_trunk_rule rule in the database"
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq $rule} {
            lappend nets $net
        }
    }
    return $nets
}

# Routable nets of a list that have no wire
proc unrouted_nets {nets} {
    set result {}
    foreach net $nets {
        if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend result $net
        }
    }
    return $result
}

# Take the guides off nets and return them
# The guides stay in memory rather than in a guide file, because read_guides does not restore the flag that marks
# a guide as reaching a pin. The detailed router skips a net without guides.
proc hold_guides {nets} {
    set held {}
    foreach net $nets {
        foreach guide [$net getGuides] {
            lappend held [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                [$guide isConnectedToTerm] [$guide isJumper]]
        }
        $net clearGuides
    }
    return $held
}

proc restore_guides {held} {
    foreach item $held {
        lassign $item net layer via_layer box congested to_term jumper
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $to_term
        $guide setIsJumper $jumper
    }
}

# Count the markers of a router report
proc router_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set markers 0
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[string match violation* [string trim $line]]} {
            incr markers
        }
    }
    close $handle
    return $markers
}

# Rectangles that the router patched onto a wire
# The path iterator skips them. Most fill out the minimum area at a via, about 0.57 um beyond it on Metal2 and
# Metal3. Return each as its layer and corners.
proc wire_patches {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set patches {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_RECT} {
            continue
        }
        set index [$decoder getJunctionId]
        lassign [$wire getCoord $index] x y
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
        lappend patches [list [$decoder getLayer] [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
            [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
    }
    return $patches
}

# Trunk nets with wire off the trunk layers
# A wire below the trunk layers that is longer than it is wide, or a wire on them narrower than the rule, counts.
# Via landings and the router's patches are shorter than they are wide.
proc stray_trunks {nets} {
    global clock_trunk_layers clock_trunk_width
    set block [ord::get_db_block]
    set bottom [[[ord::get_db_tech] findLayer [lindex [split $clock_trunk_layers -] 0]] getRoutingLevel]
    set width [expr {round($clock_trunk_width * [$block getDbUnitsPerMicron])}]
    set slack [expr {round(0.01 * [$block getDbUnitsPerMicron])}]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set strays {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set stray 0
        $iterator begin $wire
        while {!$stray && [$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                set segment [$shape cget -shape]
                if {[$segment isVia]} {
                    continue
                }
                set level [[$segment getTechLayer] getRoutingLevel]
                set short [expr {min([$segment getDX], [$segment getDY])}]
                set long [expr {max([$segment getDX], [$segment getDY])}]
                if {($level < $bottom && $long >= $short + $slack) || ($level >= $bottom && $short < $width)} {
                    set stray 1
                    break
                }
            }
        }
        if {$stray} {
            lappend strays $net
        }
    }
    return $strays
}

# Route the trunk nets that have neither wire nor kept room, on the trunk layers alone
# The detailed router takes the signal range of set_routing_layers for every net, and it keeps the range of the
# first detailed_route of a session for later calls, so this must be the only routing of its session. Every other
# unrouted net loses its guides for the pass, which keeps it out. With the whole signal range, one run left 5,681
# trunk segments on Metal2 and Metal3, where the router reached the pins.
proc route_trunks {reports} {
    global signal_layers clock_trunk_layers
    set pending {}
    foreach net [unrouted_nets [trunk_nets]] {
        if {[odb::dbIntProperty_find $net trunk_wire] eq "NULL"} {
            dict set pending [$net getName] $net
        }
    }
    if {![dict size $pending]} {
        puts "clock trunk: no trunk net to route"
        return
    }
    set others {}
    foreach net [unrouted_nets [[ord::get_db_block] getNets]] {
        if {![$net isSpecial] && ![dict exists $pending [$net getName]]} {
            lappend others $net
        }
    }
    set held [hold_guides $others]
    puts "clock trunk: routing [dict size $pending] trunk nets on $clock_trunk_layers,\
        [llength $others] other unrouted nets held back"
    set_routing_layers -signal $clock_trunk_layers -clock $clock_trunk_layers
    route_with_antennas $reports
    set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
    restore_guides $held
    set routed [dict values $pending]
    puts "clock trunk: [router_markers ${reports}_drc.rpt] markers, [llength [unrouted_nets $routed]] trunk nets\
        without wire, [llength [stray_trunks $routed]] with wire off the trunk layers"
}

# Keep the trunk's room and lift its wires
# Each trunk wire on the trunk layers becomes a routing obstruction, widened so that other nets keep the rule's
# spacing from it, and each via landing and pin stub below them becomes one of its own size. The wire is then
# detached from its net and kept in the database under the net's trunk_wire property. The other nets are routed
# around the room, and the same wires are attached again afterwards. The router breaks a trunk net that it loads
# routed and then touches (one run left 215 trunk nets open, with Metal4 pieces missing between vias), and a trunk
# routed again into its room after the others stalled near 60 markers on Metal4 and Metal5, so the trunk is routed
# once and never handed to the router with other nets. Without the via landings kept, the trunk's via stacks down
# to its pins met 8,850 markers, mostly shorts on Metal2 and Metal3 against wires routed there first, and without
# the router's patches kept, sign-off found 75 shorts and 399 spacing faults against them.
proc reserve_trunks {} {
    global clock_trunk_layers clock_trunk_spacing
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set bottom [[$tech findLayer [lindex [split $clock_trunk_layers -] 0]] getRoutingLevel]
    set spacing [expr {round($clock_trunk_spacing * [$block getDbUnitsPerMicron])}]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set kept 0
    set wide 0
    set landings 0
    set patches 0
    foreach net [trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                set segment [$shape cget -shape]
                if {[$segment isVia]} {
                    set via [$segment getTechVia]
                    if {$via eq "NULL"} {
                        set via [$segment getVia]
                    }
                    set outline [$via getBBox]
                    set dx [expr {[$segment xMin] - [$outline xMin]}]
                    set dy [expr {[$segment yMin] - [$outline yMin]}]
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= 1} {
                            continue
                        }
                        set margin 0
                        if {[$layer getRoutingLevel] >= $bottom} {
                            set margin [expr {$spacing - [$layer getSpacing]}]
                        }
                        odb::dbObstruction_create $block $layer [expr {[$box xMin] + $dx - $margin}] \
                            [expr {[$box yMin] + $dy - $margin}] [expr {[$box xMax] + $dx + $margin}] \
                            [expr {[$box yMax] + $dy + $margin}]
                        incr landings
                    }
                    continue
                }
                set layer [$segment getTechLayer]
                set margin 0
                if {[$layer getRoutingLevel] >= $bottom} {
                    set margin [expr {$spacing - [$layer getSpacing]}]
                    incr wide
                } elseif {[$layer getRoutingLevel] > 1} {
                    incr landings
                } else {
                    continue
                }
                odb::dbObstruction_create $block $layer \
                    [expr {[$segment xMin] - $margin}] [expr {[$segment yMin] - $margin}] \
                    [expr {[$segment xMax] + $margin}] [expr {[$segment yMax] + $margin}]
            }
        }
        foreach patch [wire_patches $wire] {
            lassign $patch layer x1 y1 x2 y2
            if {[$layer getRoutingLevel] <= 1} {
                continue
            }
            set margin 0
            if {[$layer getRoutingLevel] >= $bottom} {
                set margin [expr {$spacing - [$layer getSpacing]}]
            }
            odb::dbObstruction_create $block $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                [expr {$x2 + $margin}] [expr {$y2 + $margin}]
            incr patches
        }
        odb::dbIntProperty_create $net trunk_wire [$wire getId]
        $wire detach
        incr kept
    }
    puts "clock trunk: $kept trunk wires lifted, room kept by $wide wire, $landings landing and $patches patch\
        obstructions"
}

# Attach the kept trunk wires again and give the room back
proc restore_trunks {} {
    set block [ord::get_db_block]
    set obstructions [$block getObstructions]
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set attached 0
    foreach net [trunk_nets] {
        set property [odb::dbIntProperty_find $net trunk_wire]
        if {$property eq "NULL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            error "trunk net [$net getName] was routed while its wire was kept"
        }
        [odb::dbWire_getWire $block [$property getValue]] attach $net
        odb::dbProperty_destroy $property
        incr attached
    }
    puts "clock trunk: $attached trunk wires attached, [llength $obstructions] obstructions removed"
}

# Route every net but the trunk
# The trunk nets lose their guides for the pass, so that the router leaves them alone
proc route_around_trunks {reports} {
    set trunk [trunk_nets]
    set names {}
    foreach net $trunk {
        dict set names [$net getName] 1
    }
    set pending 0
    foreach net [unrouted_nets [[ord::get_db_block] getNets]] {
        if {![$net isSpecial] && ![dict exists $names [$net getName]]} {
            incr pending
        }
    }
    if {!$pending} {
        puts "detailed route: no net to route"
        return
    }
    puts "detailed route: $pending unrouted nets"
    set held [hold_guides $trunk]
    route_with_antennas $reports
    restore_guides $held
    puts "detailed route: [router_markers ${reports}_drc.rpt] markers"
}

# Stop on a routable net without wire
proc check_routed_nets {} {
    set signal_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            lappend signal_nets $net
        }
    }
    set open [unrouted_nets $signal_nets]
    puts "detailed route: [llength $open] nets without wire"
    if {[llength $open]} {
        error "[llength $open] nets have no wire, [[lindex $open 0] getName] first"
    }
}
