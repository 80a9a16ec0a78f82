# Clock trunk construction

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc database_units {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place a trunk buffer
# Create the buffer at a point in microns on the driving net, and return the clock net that it drives. The net
# takes a name of its own, because a SPEF reader takes a net's node named like an instance for that instance's pin.
proc trunk_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus PLACED
    lappend ::trunk_nets ${name}_clock
    return $output
}

# Clock sinks of a net, without the macros
proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc sink_location {iterm} {
    return [center_of [$iterm getInst]]
}

proc is_clock_gate {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getName] eq $::clock_gate_cell}]
}

# Cut sinks into groups by x
proc split_by_x {sinks count} {
    set keyed [lmap iterm $sinks {list [lindex [sink_location $iterm] 0] $iterm}]
    set keyed [lsort -integer -index 0 $keyed]
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $keyed] / $count}]
        set last [expr {($index + 1) * [llength $keyed] / $count - 1}]
        if {$last >= $first} {
            lappend groups [lmap item [lrange $keyed $first $last] {lindex $item 1}]
        }
    }
    return $groups
}

proc mean_x {sinks} {
    set sum 0
    foreach iterm $sinks {
        incr sum [lindex [sink_location $iterm] 0]
    }
    return [microns [expr {$sum / [llength $sinks]}]]
}

proc move_sinks {sinks net} {
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
}

# Hang sinks on taps along a rib
# Clock gates and ungated registers get taps of their own. An ungated tap sits behind a delay cell, so that its
# registers arrive with the gated ones, which pass the gate and one or two buffer levels more.
proc rib_taps {name driver y sinks} {
    global clock_fanout clock_tap_sinks clock_tap_buffer
    set gates {}
    set registers {}
    foreach iterm $sinks {
        if {[is_clock_gate $iterm]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
    }
    set total [expr {min($clock_fanout, int(ceil([llength $sinks] / double($clock_tap_sinks))))}]
    set gate_taps [expr {[llength $gates] ? max(1, round($total * [llength $gates] / double([llength $sinks]))) : 0}]
    set register_taps [expr {[llength $registers] ? max(1, $total - $gate_taps) : 0}]
    if {$gate_taps + $register_taps > $clock_fanout} {
        incr gate_taps -1
    }

    set index 0
    foreach group [split_by_x $gates $gate_taps] {
        set tap [trunk_buffer ${name}_tap_$index $clock_tap_buffer [mean_x $group] $y $driver]
        move_sinks $group $tap
        lappend ::tap_nets [$tap getName]
        incr index
    }
    foreach group [split_by_x $registers $register_taps] {
        set x [mean_x $group]
        lassign [lindex $::clock_delay_pairs 0] first second
        set delayed [trunk_buffer ${name}_delay_${index}_0 $first $x $y $driver]
        set delayed [trunk_buffer ${name}_delay_${index}_1 $second $x $y $delayed]
        lappend ::delay_cells [list ${name}_delay_${index}_0 ${name}_delay_${index}_1]
        set tap [trunk_buffer ${name}_tap_$index $clock_tap_buffer $x $y $delayed]
        move_sinks $group $tap
        lappend ::tap_nets [$tap getName]
        lappend ::register_taps [$tap getName]
        incr index
    }
    puts [format "%-24s y %7.1f  %4d gates on %d taps, %4d registers on %d taps" $name $y [llength $gates] $gate_taps \
        [llength $registers] $register_taps]
}

# Clock pin of a macro
proc macro_clock_pin {inst clock} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq $clock && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq $clock} {
            return $iterm
        }
    }
    return ""
}

# Root of a clock net
# Walk back through buffers, delay cells and clock gates to the clock port, and return the port and whether a gate
# lies on the way
proc clock_source {net} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $gated]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    error "clock net [$net getName] has no port within 64 cells"
}

# Give a macro clock pin a leaf buffer of its own
# The buffer stands in the channel that the pin faces and hangs on the nearest of the given register taps, below
# the tap's delay cells. A junction or a gate tap sits ahead of those cells and would clock the macro 0.6 ns or more
# before the domain's latest register.
proc macro_leaf {inst pin taps} {
    global clock_leaf_buffers macro_leaf_offset
    set block [ord::get_db_block]
    set label [$inst getName]/[[$pin getMTerm] getName]
    lassign [pin_center $pin] pin_x pin_y
    set best ""
    set best_distance 0
    foreach name $taps {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "register tap $name of $label is missing"
        }
        set distance [distance [center_of [[$net getFirstOutput] getInst]] [list $pin_x $pin_y]]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register tap to clock $label"
    }

    # Face the channel
    set master [[ord::get_db] findMaster [lindex $clock_leaf_buffers 0]]
    set box [$inst getBBox]
    set offset [database_units $macro_leaf_offset]
    if {$pin_y - [$box yMin] > [$box yMax] - $pin_y} {
        set y [expr {[$box yMax] + $offset}]
    } else {
        set y [expr {[$box yMin] - $offset - [$master getHeight]}]
    }
    set name [string map {. _} [$inst getName]]_[[$pin getMTerm] getName]_leaf
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $output
    $pin connect $output
    $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend ::macro_leaves [list $buffer $pin]
    puts [format "%s on its own leaf %s, fed from %s %.1f um away" $label $name [$best getName] \
        [microns $best_distance]]
}

# Check that each macro leaf buffer stands near its pin
proc check_macro_leaves {reach} {
    foreach leaf $::macro_leaves {
        lassign $leaf buffer pin
        set distance [microns [distance [center_of $buffer] [pin_center $pin]]]
        set label [[$pin getInst] getName]/[[$pin getMTerm] getName]
        if {$distance > $reach} {
            error [format "the leaf buffer of %s stands %.1f um from the pin, over %.1f um" $label $distance $reach]
        }
        puts [format "%s leaf buffer %.1f um from the pin" $label $distance]
    }
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc drives_macro {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Leaf nets of the tree
# A leaf net clocks a register or a macro
proc find_leaf_nets {} {
    set nets {}
    foreach {net leaf} [walk_clock_trees] {
        if {$leaf} {
            lappend nets $net
        }
    }
    return $nets
}

# Pin of the timer for a database pin
proc timer_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

# Clock figures of each domain
# Walk each tree from its port through buffers, delay cells and clock gates, take the latest arrival at each clock
# pin of a register or macro and the worst slew at every pin of the tree, and write them to the report
proc clock_figures {report} {
    set handle [open $report w]
    set figures {}
    foreach clock {clk_core clk_fab clk_dl} {
        set arrivals {}
        set worst_slew 0.0
        set worst_pin ""
        set buffers 0
        set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set pin [timer_pin $iterm]
                set slew [get_property $pin slew_max]
                if {$slew > $worst_slew} {
                    set worst_slew $slew
                    set worst_pin [get_full_name $pin]
                }
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master findMTerm SCD] ne "NULL"} {
                    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
                } elseif {[$master getName] eq $::clock_gate_cell} {
                    lappend nets [[$inst findITerm GCLK] getNet]
                } elseif {[$inst findITerm X] ne "NULL"} {
                    lappend nets [[$inst findITerm X] getNet]
                    incr buffers
                }
            }
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest earliest_pin
        lassign [lindex $arrivals end] latest latest_pin
        set line [format "%-8s sinks %6d  buffers %5d  insertion %.3f ns  skew %.3f ns  slew %.3f ns" $clock \
            [llength $arrivals] $buffers $latest [expr {$latest - $earliest}] $worst_slew]
        append line "\n    earliest $earliest at $earliest_pin\n    latest $latest at $latest_pin\n    worst slew at $worst_pin"
        puts $handle $line
        puts $line
        dict set figures $clock [list $earliest $latest]
    }
    close $handle
    return $figures
}

# Mean arrival at the registers below a tap
# Macro pins are left out, because their own leaves clock them ahead of the registers
proc tap_arrival {net} {
    set sum 0.0
    set count 0
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            } elseif {[$master findMTerm SCD] ne "NULL"} {
                set sum [expr {$sum + [get_property [timer_pin $iterm] arrival_max_rise]}]
                incr count
            } elseif {[$master getName] eq $::clock_gate_cell} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[$inst findITerm X] ne "NULL"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Put delay cells ahead of a clock pin
# Insert the cells in a chain between the pin and its net, beside the pin's cell, and return their names
proc delay_ahead {iterm masters name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    lassign [center_of [$iterm getInst]] x y
    $iterm disconnect
    set names {}
    foreach master $masters {
        set cell ${name}_[llength $names]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell]
        set output [odb::dbNet_create $block ${cell}_clock]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net $output
        lappend names $cell
    }
    $iterm connect $net
    return $names
}

# Delay cells for a deficit
# Pick the masters whose summed delay comes nearest the deficit, from single cells and pairs of the delays given
proc delay_choice {deficit delays {length 0}} {
    set best {}
    set best_error [expr {$length ? 1e9 : $deficit}]
    set options [lmap master [dict keys $delays] {list $master}]
    foreach first [dict keys $delays] {
        foreach second [dict keys $delays] {
            lappend options [list $first $second]
        }
    }
    foreach option $options {
        if {$length && [llength $option] != $length} {
            continue
        }
        set sum 0.0
        foreach master $option {
            set sum [expr {$sum + [dict get $delays $master]}]
        }
        if {abs($deficit - $sum) < $best_error} {
            set best $option
            set best_error [expr {abs($deficit - $sum)}]
        }
    }
    return $best
}

# Walk the clock trees
# Follow each tree from its port through buffers, delay cells, inverters and clock gates, and return each net with
# whether it clocks a register or a macro
proc walk_clock_trees {} {
    set block [ord::get_db_block]
    set found {}
    set nets [lmap clock {clk_core clk_fab clk_dl} {[$block findBTerm $clock] getNet}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master findMTerm SCD] ne "NULL"} {
                set leaf 1
            } elseif {[$master getName] eq $::clock_gate_cell} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[$inst findITerm X] ne "NULL"} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[$inst findITerm Y] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        lappend found $net $leaf
    }
    return $found
}

proc clock_tree_nets {} {
    return [dict keys [walk_clock_trees]]
}

# Tree of a leaf net
# Return the port and the first clock gate above the net, so that a sink moves only within the same gated tree
proc leaf_tree {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [[$net getFirstOutput] getInst]
        if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "clock net [$net getName] has no port within 64 cells"
}

proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Macro boxes with their halo, in database units
proc macro_boxes {} {
    set halo [database_units $::macro_halo]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    return $boxes
}

proc segment_crosses {box x1 y1 x2 y2} {
    lassign $box left bottom right top
    return [expr {max($x1, $x2) > $left && min($x1, $x2) < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top}]
}

# Macro between two points
# Return the box of a macro that both L-shaped paths between the points cross, or an empty list. Macros block
# Metal2 and Metal4, the only vertical signal layers, so a leaf wire across one detours around its end: a wire of
# 170 um as the crow flies took 800 um and 147 ps of slew at the typical corner in release 1.1.
proc macro_between {first second {boxes ""}} {
    lassign $first x1 y1
    lassign $second x2 y2
    if {$boxes eq ""} {
        set boxes [macro_boxes]
    }
    foreach box $boxes {
        if {([segment_crosses $box $x1 $y1 $x2 $y1] || [segment_crosses $box $x2 $y1 $x2 $y2])
            && ([segment_crosses $box $x1 $y1 $x1 $y2] || [segment_crosses $box $x1 $y2 $x2 $y2])} {
            return $box
        }
    }
    return {}
}

# Side of a box that a point lies on, or inside
proc box_side {box point} {
    lassign $box left bottom right top
    lassign $point x y
    if {$y <= $bottom} {
        return below
    } elseif {$y >= $top} {
        return above
    } elseif {$x <= $left} {
        return left
    } elseif {$x >= $right} {
        return right
    }
    return inside
}

proc box_containing {point boxes} {
    foreach box $boxes {
        if {[box_side $box $point] eq "inside"} {
            return $box
        }
    }
    return {}
}

proc sinks_middle {sinks} {
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [center_of [$iterm getInst]] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Move stray sinks to a nearer leaf
# The tree builder hangs a register that lies far from the rest of its tree on the nearest cluster, sometimes
# hundreds of microns away. Move each such register to the nearest leaf of the same tree that has room.
proc move_stray_sinks {leaf_nets limit} {
    global clock_leaf_sinks
    set limit [database_units $limit]
    set boxes [macro_boxes]
    set leaves {}
    foreach net $leaf_nets {
        if {![drives_macro $net]} {
            dict set leaves [$net getName] [list $net [leaf_tree $net] [center_of [[$net getFirstOutput] getInst]]]
        }
    }
    set moved 0
    dict for {name leaf} $leaves {
        lassign $leaf net tree origin
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set here [center_of [$iterm getInst]]
            set current [distance $here $origin]
            set across [llength [macro_between $here $origin $boxes]]
            if {$current <= $limit && !$across} {
                continue
            }
            set best ""
            set best_distance [expr {$across ? $limit : $current}]
            dict for {other candidate} $leaves {
                lassign $candidate other_net other_tree other_origin
                if {$other_tree ne $tree || [llength [$other_net getITerms]] - 1 >= $clock_leaf_sinks} {
                    continue
                }
                set d [distance $here $other_origin]
                if {$d < $best_distance && ![llength [macro_between $here $other_origin $boxes]]} {
                    set best $other_net
                    set best_distance $d
                }
            }
            if {$best ne ""} {
                $iterm disconnect
                $iterm connect $best
                incr moved
                puts [format "moved %s/%s from %.0f um to %.0f um of its leaf" [[$iterm getInst] getName] \
                    [[$iterm getMTerm] getName] [microns $current] [microns $best_distance]]
            }
        }
    }
    puts "$moved stray sinks moved"
}

# Half perimeter of the box around a group of sinks, in database units
proc sink_span {sinks} {
    set xs [lmap iterm $sinks {lindex [sink_location $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [sink_location $iterm] 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Cut sinks in halves along their longer side until each group spans at most the limit
proc split_by_span {sinks limit min_group} {
    set done {}
    set pending [list $sinks]
    while {[llength $pending]} {
        set group [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength $group] < 2 * $min_group || [sink_span $group] <= $limit} {
            lappend done $group
            continue
        }
        set xs [lmap iterm $group {lindex [sink_location $iterm] 0}]
        set ys [lmap iterm $group {lindex [sink_location $iterm] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set keyed [lsort -integer -index 0 [lmap iterm $group {list [lindex [sink_location $iterm] $axis] $iterm}]]
        set half [expr {[llength $keyed] / 2}]
        lappend pending [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
        lappend pending [lmap item [lrange $keyed $half end] {lindex $item 1}]
    }
    return $done
}

# Split clock gates whose registers lie far apart
# Flat synthesis gives each enable one gate however far apart its registers lie, and the tree below such a gate
# reaches across the die and arrives late. Give each compact group of the registers a copy of the gate beside it,
# on the same clock, enable and test enable.
proc split_spread_gates {limit min_group} {
    set block [ord::get_db_block]
    set limit [database_units $limit]
    set gates [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $::clock_gate_cell ? $inst : [continue]}
    }]
    set split 0
    set copies 0
    foreach inst $gates {
        set output [[$inst findITerm GCLK] getNet]
        set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set groups [split_by_span $sinks $limit $min_group]
        if {[llength $groups] < 2} {
            continue
        }
        incr split
        set index 0
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [sink_location $iterm] 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [sink_location $iterm] 1}]] / [llength $group]}]
            if {$index == 0} {
                $inst setLocation $x $y
            } else {
                set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$index]
                foreach pin {GATE SCE CLK} {
                    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block [$inst getName]_copy_${index}_clock]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                move_sinks $group $net
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED
                incr copies
            }
            incr index
        }
    }
    puts "[llength $gates] clock gates, $split split into $copies more copies"
}

# Put a buffer after each clock gate that drives registers directly
# The gate cell is weak, so its own output must only drive a buffer beside it
proc buffer_gate_outputs {master} {
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 1} {
            set load [[lindex $loads 0] getInst]
            if {[$load findITerm X] ne "NULL" && [$load findITerm SCD] eq "NULL"} {
                continue
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$inst getName]_buffer]
        set output [odb::dbNet_create $block [$inst getName]_buffer_clock]
        $output setSigType CLOCK
        move_sinks $loads $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr added
    }
    puts "$added clock gates given a buffer"
}

# Delay early leaves
# Put delay cells ahead of each leaf buffer of a domain whose earliest sink arrives more than the goal before the
# domain's latest sink, so that every sink arrives within the goal. A macro leaf may have a goal of its own. Each
# later round measures the cells in place and adds one more cell where a leaf is still early.
proc leaf_arrivals {clock} {
    set leaves {}
    foreach net $::leaf_nets {
        if {[lindex [clock_source $net] 0] ne $clock} {
            continue
        }
        set arrivals {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend arrivals [get_property [timer_pin $iterm] arrival_max_rise]
            }
        }
        if {[llength $arrivals]} {
            lappend leaves [list $net [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
    }
    return $leaves
}

proc balance_leaves {clock goal delays rounds {macro_goal ""}} {
    set block [ord::get_db_block]
    set leaves [leaf_arrivals $clock]
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 2}]]
    set cells {}
    for {set round 0} {$round < $rounds} {incr round} {
        set delayed 0
        foreach leaf $leaves {
            lassign $leaf net earliest last
            if {$macro_goal ne "" && [drives_macro $net]} {
                set floor [expr {$latest - $macro_goal}]
            } else {
                set floor [expr {$latest - $goal}]
            }
            if {$earliest >= $floor - 0.02} {
                continue
            }

            # Take the delay nearest the deficit that keeps the leaf's last sink within the latest
            set masters {}
            set best_error 1e9
            dict for {master delay} $delays {
                set error [expr {abs($floor - $earliest - $delay)}]
                if {$last + $delay <= $latest && $error < $best_error} {
                    set masters [list $master]
                    set best_error $error
                }
            }
            if {![llength $masters]} {
                continue
            }
            set buffer [[$net getFirstOutput] getInst]
            set name [$buffer getName]_leaf_delay_$round
            lappend cells {*}[delay_ahead [$buffer findITerm A] $masters $name]
            incr delayed
        }
        puts [format "%s round %d: latest sink %.3f ns, %d of %d leaves delayed towards %.3f ns" $clock $round \
            $latest $delayed [llength $leaves] [expr {$latest - $goal}]]
        if {!$delayed} {
            break
        }

        # Measure the delay cells in place
        set measured {}
        foreach cell $cells {
            set inst [$block findInst $cell]
            dict lappend measured [[$inst getMaster] getName] [expr {
                [get_property [timer_pin [$inst findITerm X]] arrival_max_rise]
                - [get_property [timer_pin [$inst findITerm A]] arrival_max_rise]}]
        }
        dict for {master values} $measured {
            dict set delays $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts [format "    %-22s %.3f ns over %d cells" $master [dict get $delays $master] [llength $values]]
        }
        set leaves [leaf_arrivals $clock]
    }
}

# Remove clock buffers left without loads
# Moving stray registers can empty a leaf, and its buffer would then drive nothing
proc remove_idle_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach net [clock_tree_nets] {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set output [$inst findITerm X]
                if {![$iterm isInputSignal] || $output eq "NULL" || [$inst findITerm SCD] ne "NULL"} {
                    continue
                }
                set load [$output getNet]
                if {$load ne "NULL"} {
                    if {[llength [$load getBTerms]] || [$load getName] in $::trunk_nets} {
                        continue
                    }
                    if {[llength [lmap other [$load getITerms] {expr {[$other isInputSignal] ? 1 : [continue]}}]]} {
                        continue
                    }
                }
                odb::dbInst_destroy $inst
                if {$load ne "NULL"} {
                    odb::dbNet_destroy $load
                }
                incr removed
                set found 1
            }
        }
    }
    puts "$removed idle clock buffers removed"
}

# Move far leaf buffers to their registers
# The tree builder places some leaf buffers of a gate's tree on the far side of a macro from all of their registers,
# and the long leaf net broke the clock pin slew limit at the typical corner
proc move_far_leaf_buffers {leaf_nets limit} {
    set limit [database_units $limit]
    set boxes [macro_boxes]
    set moved 0
    foreach net $leaf_nets {
        set driver [[$net getFirstOutput] getInst]
        set sinks [register_sinks $net]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [llength $sinks] != [$net getITermCount] - 1} {
            continue
        }
        set middle [sinks_middle $sinks]

        # Take the side of a macro that holds most of the registers, rather than a spot inside it
        # The legalizer would otherwise put the buffer on the macro's nearer side, away from some of its registers.
        set box [box_containing $middle $boxes]
        if {[llength $box]} {
            set sides {}
            foreach iterm $sinks {
                dict lappend sides [box_side $box [center_of [$iterm getInst]]] $iterm
            }
            set largest {}
            dict for {side group} $sides {
                if {[llength $group] > [llength $largest]} {
                    set largest $group
                }
            }
            set middle [sinks_middle $largest]
        }
        set here [center_of $driver]
        if {[distance $here $middle] > $limit} {
            set box [$driver getBBox]
            $driver setLocation [expr {[lindex $middle 0] - [$box getDX] / 2}] \
                [expr {[lindex $middle 1] - [$box getDY] / 2}]
            puts [format "moved leaf buffer %s %.0f um to its registers" [$driver getName] \
                [microns [distance $here $middle]]]
            incr moved
        }
    }
    puts "$moved leaf buffers moved"
}

# Find the trunk nets
# A clock net is part of the trunk when no register or macro takes its clock, so the nets into clock gates, delay
# cells and inverters are trunk nets too. Return the trunk nets and the number of leaf nets.
proc find_trunk_nets {} {
    set trunk {}
    set leaves 0
    foreach {net leaf} [walk_clock_trees] {
        $net setSigType CLOCK
        if {$leaf} {
            incr leaves
        } else {
            lappend trunk $net
        }
    }
    return [list $trunk $leaves]
}

# Give trunk nets double width and spacing on Metal4 and Metal5
# Return the number of nets that had no rule before
proc assign_trunk_rule {trunk} {
    global clock_trunk_rule clock_trunk_width clock_trunk_spacing
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule $clock_trunk_rule] eq "NULL"} {
        create_ndr -name $clock_trunk_rule \
            -width [list Metal4:Metal5 $clock_trunk_width] \
            -spacing [list Metal4:Metal5 $clock_trunk_spacing]
    }
    set added 0
    foreach net $trunk {
        if {[$net getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr $clock_trunk_rule -net [$net getName]
            incr added
        }
    }
    return $added
}

# Give registers across a macro from their leaf buffer a leaf of their own
# The stray pass moves such a register to a sibling leaf on its side when one has room. The rest get a new leaf
# buffer at their middle, on the same input net as their leaf, or their leaf buffer moves to them when none of its
# registers stays on its side.
proc split_leaves_at_macros {leaf_nets} {
    set block [ord::get_db_block]
    set boxes [macro_boxes]
    set split 0
    set moved 0
    foreach net $leaf_nets {
        if {[drives_macro $net]} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set here [center_of $driver]
        set groups {}
        set staying 0
        foreach iterm [register_sinks $net] {
            set point [center_of [$iterm getInst]]
            set box [macro_between $here $point $boxes]
            if {[llength $box]} {
                dict lappend groups [list $box [box_side $box $point]] $iterm
            } else {
                incr staying
            }
        }
        if {![dict size $groups]} {
            continue
        }
        if {!$staying && [dict size $groups] == 1} {
            set group [lindex [dict values $groups] 0]
            lassign [sinks_middle $group] x y
            set box [$driver getBBox]
            $driver setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
            puts [format "moved leaf buffer %s across a macro to its %d registers" [$driver getName] [llength $group]]
            incr moved
            continue
        }
        set index 0
        dict for {key group} $groups {
            set name [$driver getName]_side_$index
            set buffer [odb::dbInst_create $block [$driver getMaster] $name]
            set output [odb::dbNet_create $block ${name}_clock]
            $output setSigType CLOCK
            [$buffer findITerm A] connect [[$driver findITerm A] getNet]
            [$buffer findITerm X] connect $output
            move_sinks $group $output
            lassign [sinks_middle $group] x y
            $buffer setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] \
                [expr {$y - [[$driver getMaster] getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            puts [format "gave %d registers of %s across a macro the leaf %s" [llength $group] [$net getName] $name]
            incr split
            incr index
        }
    }
    puts "$split leaves split and $moved leaf buffers moved at macros"
}

# Check that no register faces its leaf buffer across a macro
proc check_leaf_sides {leaf_nets} {
    set boxes [macro_boxes]
    set across {}
    set farthest 0
    set farthest_pin ""
    foreach net $leaf_nets {
        if {[drives_macro $net]} {
            continue
        }
        set here [center_of [[$net getFirstOutput] getInst]]
        foreach iterm [register_sinks $net] {
            set point [center_of [$iterm getInst]]
            set label [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[llength [macro_between $here $point $boxes]]} {
                lappend across $label
            }
            if {[distance $here $point] > $farthest} {
                set farthest [distance $here $point]
                set farthest_pin $label
            }
        }
    }
    if {[llength $across]} {
        error "[llength $across] registers face their leaf buffer across a macro, such as [lrange $across 0 4]"
    }
    puts [format "no register across a macro from its leaf buffer; farthest %s at %.1f um" $farthest_pin \
        [microns $farthest]]
}

# Split clock nets over the fanout limit, and leaves over their sink count, by location
proc split_full_clock_nets {} {
    global clock_leaf_buffers clock_leaf_sinks clock_fanout
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $clock_leaf_buffers 0]]
    foreach {net leaf} [walk_clock_trees] {
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        set limit [expr {$leaf ? $clock_leaf_sinks : $clock_fanout}]
        if {$loads > $limit} {
            buffer_by_location $block $net $master $limit
        }
    }
}
