# Counter clear ECO helpers

# Name of a cell or net without the escapes of its brackets
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Index the registers by their RTL bit names
proc index_registers {} {
    global registers
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            regsub {\$.*$} [plain [$inst getName]] {} bit
            dict set registers $bit $inst
        }
    }
}

proc register {bit} {
    global registers
    if {![dict exists $registers $bit]} {
        error "no register $bit in the database"
    }
    return [dict get $registers $bit]
}

# Registers whose bit names match a pattern
proc registers_of {pattern} {
    global registers
    set found {}
    dict for {bit inst} $registers {
        if {[string match $pattern $bit]} {
            lappend found $inst
        }
    }
    return $found
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is unconnected"
    }
    return $net
}

proc loads {net} {
    return [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net of an input port behind its input buffer
proc port_net {name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [pin_net [$iterm getInst] X]
        }
    }
    return $net
}

# Net that carries the same signal as a net and can take one more load
# Look through the buffers on either side of the net, and take the copy nearest to the new load that stays two loads
# under the fanout limit, so that no base net goes over the limit when routing gives it antenna diodes
proc tap {net location} {
    global clock_fanout eco_cells
    set copies [list $net]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set net [pin_net [$driver getInst] A]
        lappend copies $net
        set driver [$net getFirstOutput]
    }
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set copy [pin_net $inst X]
                if {$copy ni $copies} {
                    lappend copies $copy
                }
            }
        }
    }
    set best ""
    foreach copy $copies {
        if {[loads $copy] >= $clock_fanout - 2 || [$copy getBTermCount] > 0} {
            continue
        }
        set driver [$copy getFirstOutput]
        set place [expr {$driver eq "NULL" ? $location : [center [$driver getInst]]}]
        set cost [distance $place $location]
        if {$best eq "" || $cost < $best_cost} {
            set best $copy
            set best_cost $cost
        }
    }
    if {$best ne ""} {
        return $best
    }

    # Give an input port whose buffered net is full a second input buffer
    foreach copy $copies {
        set bterms [$copy getBTerms]
        if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT" && [loads $copy] < $clock_fanout - 2} {
            set port [[lindex $bterms 0] getName]
            set first [[lindex [$copy getITerms] 0] getInst]
            return [add_cell sg13g2_buf_1 eco_clear_input_[string map {[ _ ] {}} $port] [list A $copy] [center $first]]
        }
    }

    # Otherwise let a new buffer on the net take over its load nearest to the new one, so that the net keeps its
    # fanout and the nearest load sees one buffer more
    set net [lindex $copies 0]
    set nearest ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set cost [distance [center [$iterm getInst]] $location]
        if {$nearest eq "" || $cost < $nearest_cost} {
            set nearest $iterm
            set nearest_cost $cost
        }
    }
    set name eco_clear_split_[llength $eco_cells]
    set split [add_cell sg13g2_buf_1 $name {} [center [$nearest getInst]]]
    [[[ord::get_db_block] findInst $name] findITerm A] connect $net
    $nearest disconnect
    $nearest connect $split
    puts "$name takes [[$nearest getInst] getName]/[[$nearest getMTerm] getName] off [$net getName]"
    return $split
}

# Add a cell beside a place, with its pins on the given nets, and give its output a new net
proc add_cell {master name pins location} {
    global eco_cells new_nets
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot add $master $name"
    }
    set output ""
    foreach mterm [[$inst getMaster] getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            set output [odb::dbNet_create $block ${name}_out]
            dict set new_nets [$output getName] 1
            [$inst findITerm $pin] connect $output
        } elseif {[dict exists $pins $pin]} {
            set net [dict get $pins $pin]
            if {![dict exists $new_nets [$net getName]] && [$net getBTermCount] == 0} {
                set net [tap $net $location]
            }
            [$inst findITerm $pin] connect $net
        } elseif {$pins ne {}} {
            error "$master $name: no net for pin $pin"
        }
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend eco_cells $inst
    return $output
}

# Move a pin of a base cell to a new net
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Clock gate above a register, through the buffers of its tree
proc clock_gate_of {inst} {
    set net [pin_net $inst CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getBTermCount] > 0} {
            return ""
        }
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] getName] eq $::clock_gate_cell} {
            return $driver
        }
        set net [pin_net $driver A]
    }
    error "[$inst getName]: no clock port within 64 cells"
}

# Lift the fill, so that the detailed placer sees free sites, and record it
proc lift_fill {} {
    global fill_cells lifted_fill
    set lifted_fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $fill_cells} {
            lappend lifted_fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient] \
                [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        }
    }
    puts "lifted [llength $lifted_fill] fill cells"
}

# Keep the lifted fill in a file until the final stage puts it back
proc write_fill {path} {
    global lifted_fill
    set handle [open $path w]
    foreach item $lifted_fill {
        lassign $item name master location orient status
        puts $handle [join [list $name $master {*}$location $orient $status] "\t"]
    }
    close $handle
}

proc read_fill {path} {
    global lifted_fill
    set lifted_fill {}
    set handle [open $path]
    foreach line [split [string trim [read $handle]] "\n"] {
        lassign [split $line "\t"] name master x y orient status
        lappend lifted_fill [list $name $master [list $x $y] $orient $status]
    }
    close $handle
}

# Put back every lifted fill cell that no new cell covers, and fill what the new cells leave of the others
proc restore_fill {cells prefix} {
    global fill_cells lifted_fill
    set block [ord::get_db_block]
    set db [ord::get_db]
    set covered {}
    foreach inst $cells {
        set box [$inst getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set widths {}
    foreach name $fill_cells {
        lappend widths [[$db findMaster $name] getWidth] $name
    }
    set widths [lsort -stride 2 -integer -decreasing $widths]
    set kept 0
    set removed 0
    set added 0
    foreach item $lifted_fill {
        lassign $item name master location orient status
        lassign $location x y
        set right [expr {$x + [[$db findMaster $master] getWidth]}]
        set spans [list [list $x $right]]
        if {[dict exists $covered $y]} {
            foreach span [dict get $covered $y] {
                lassign $span left end
                set remaining {}
                foreach free $spans {
                    lassign $free a b
                    if {$end <= $a || $left >= $b} {
                        lappend remaining $free
                        continue
                    }
                    if {$left > $a} {
                        lappend remaining [list $a $left]
                    }
                    if {$end < $b} {
                        lappend remaining [list $end $b]
                    }
                }
                set spans $remaining
            }
        }
        if {$spans eq [list [list $x $right]]} {
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus $status
            incr kept
            continue
        }
        incr removed
        foreach free $spans {
            lassign $free a b
            foreach {width fill} $widths {
                while {$b - $a >= $width} {
                    set inst [odb::dbInst_create $block [$db findMaster $fill] ${prefix}[incr added]]
                    $inst setOrient $orient
                    $inst setLocation $a $y
                    $inst setPlacementStatus $status
                    incr a $width
                }
            }
            if {$a != $b} {
                error "fill: [expr {$b - $a}] units left beside the new cells in row $y"
            }
        }
    }
    puts "fill: $kept cells kept in place, $removed removed under new cells, $added added beside them"
}

# Legalize the new cells with every other cell held where it is
proc legalize_new_cells {cells} {
    set new {}
    foreach inst $cells {
        dict set new [$inst getName] 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM} && ![dict exists $new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst $status
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    check_placement -verbose
}

# Hold every net that only base cells touch, so that repair changes the ECO's own nets alone
# The hold is taken off again before routing, whose antenna repair puts diodes on the rerouted base nets
proc hold_base_nets {held} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set base 1
        foreach iterm [$net getITerms] {
            if {![[$iterm getInst] isDoNotTouch]} {
                set base 0
                break
            }
        }
        $net setDoNotTouch [expr {$held && $base}]
    }
}

# Stop where a clock-trunk net would be routed again
proc check_trunk_wires {} {
    set lost [lmap net [trunk_nets] {
        if {[$net getWire] ne "NULL"} continue
        $net getName
    }]
    if {[llength $lost]} {
        error "[llength $lost] clock-trunk nets would be routed again: [lrange $lost 0 4]"
    }
    puts "clock trunk: every trunk net keeps its wires"
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        error "no net $name in the database"
    }
    return $net
}

proc register_q {bit} {
    return [pin_net [register $bit] Q]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Leaf with room for one more sink nearest to a place
proc leaf_with_room {nets location} {
    global clock_fanout
    set best ""
    foreach net $nets {
        if {[loads $net] >= $clock_fanout} {
            continue
        }
        set cost [distance [center [[$net getFirstOutput] getInst]] $location]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

# Add a mux-D scan flop with its reset and clock
proc add_flop {name clock reset location} {
    global eco_cells scan_flop_cell new_nets
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_flop_cell] $name]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm RESET_B] connect $reset
    regsub {\$.*$} [plain $name] {} bit
    set output [odb::dbNet_create $block [string map {[ \\[ ] \\]} $bit]]
    dict set new_nets [$output getName] 1
    [$inst findITerm Q] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend eco_cells $inst
    return $inst
}

# Hang a new flop on the leaf with room nearest to a place
proc hang_flop {name leaves place reset} {
    set leaf [leaf_with_room $leaves $place]
    if {$leaf eq ""} {
        error "no leaf with room for [plain $name] within its own tree"
    }
    set location [center [[$leaf getFirstOutput] getInst]]
    if {![dict exists $::new_nets [$reset getName]]} {
        set reset [tap $reset $location]
    }
    return [add_flop $name $leaf $reset $location]
}

# Flop of a new flop's domain nearest to a place
proc nearest_flop {inst place domains} {
    set nearest ""
    foreach other [dict get $domains [lindex [clock_source [pin_net $inst CLK]] 0]] {
        set cost [distance [center $other] $place]
        if {$nearest eq "" || $cost < $nearest_cost} {
            set nearest $other
            set nearest_cost $cost
        }
    }
    return $nearest
}

# Flop that drives a flop's scan input, through the buffers between them
proc scan_source {inst} {
    set driver [[pin_net $inst SCD] getFirstOutput]
    while {$driver ne "NULL" && [[[$driver getInst] getMaster] findMTerm SCD] eq "NULL"
            && [[$driver getInst] findITerm A] ne "NULL"} {
        set driver [[pin_net [$driver getInst] A] getFirstOutput]
    }
    return [expr {$driver eq "NULL" ? "" : [plain [[$driver getInst] getName]]}]
}
