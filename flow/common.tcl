# Gienah-EFC OpenROAD session setup
source flow/settings.tcl
set_thread_count $flow_threads

# Macro views
# Take every macro view from the kit's SRAM folder. The flow platform's copy of the 1P Liberty gives its outputs a
# maximum capacitance of 6.4e-5 pF, which no buffer meets, where the kit's gives 0.064 pF.
proc macro_view {master kind {corner ""}} {
    set name [expr {$corner eq "" ? "$master.$kind" : "${master}_$corner.$kind"}]
    set path $::sram_dir/$kind/$name
    if {![file exists $path]} {
        error "no $kind view $name for $master"
    }
    return $path
}

# Load the kit
proc load_kit {} {
    global tech_lef cell_lef macro_masters slow_corner fast_corner slow_cell_lib fast_cell_lib
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [macro_view $master lef]
    }
    define_corners slow fast
    read_liberty -corner slow $slow_cell_lib
    read_liberty -corner fast $fast_cell_lib
    foreach master $macro_masters {
        read_liberty -corner slow [macro_view $master lib $slow_corner]
        set fast [glob -nocomplain [file dirname [macro_view $master lib $slow_corner]]/${master}_fast_*.lib]
        read_liberty -corner fast [lindex $fast 0]
    }
}

# Read constraints strictly
# Turn every "not found" warning of the query commands into an error while the file is read, so a constraint that
# matches nothing stops the flow
proc read_constraints {file} {
    rename ::sta::sta_warn ::flow_sta_warn
    proc ::sta::sta_warn {id message} {
        if {$id in {349 351 354 355 356 361 363 366}} {
            error "constraint matches nothing: $message"
        }
        ::flow_sta_warn $id $message
    }
    set code [catch {uplevel #0 [list source $file]} result]
    rename ::sta::sta_warn {}
    rename ::flow_sta_warn ::sta::sta_warn
    if {$code} {
        error "$file: $result"
    }
    puts "read $file"
}

# Check that every endpoint is constrained
# A spare flop's clock pin is tied low, and check_setup lists it as an unclocked register pin. Accept exactly those
# pins, spare flops whose CLK is on a spare tie net, and fail on anything else it reports.
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    set sections {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[string match " *" $line] && [llength $sections]} {
            lset sections end 1 end+1 [string trim $line]
        } else {
            lappend sections [list [string trim $line] {}]
        }
    }
    set problems {}
    set spares 0
    foreach section $sections {
        lassign $section header pins
        if {[regexp {There (?:is|are) (\d+) unclocked register/latch pins?} $header -> count]} {
            set others {}
            foreach pin $pins {
                if {![spare_clock_pin $pin]} {
                    lappend others $pin
                }
            }
            if {$count == [llength $pins] && ![llength $others]} {
                incr spares $count
                continue
            }
            set section [list $header $others]
        }
        lappend problems [join [list [lindex $section 0] {*}[lrange [lindex $section 1] 0 9]] "\n  "]
    }
    if {[llength $problems]} {
        puts [join $problems "\n"]
        error "check_setup found problems, see $report"
    }
    puts "check_setup clean[expr {$spares ? ", but for the $spares tied clock pins of spare flops" : ""}]"
}

# A spare flop's clock pin on a spare tie net
proc spare_clock_pin {name} {
    set block [ord::get_db_block]
    if {![regexp {^([^/]+)/CLK$} $name -> inst_name] || ![string match ${::spare_prefix}* $inst_name]} {
        return 0
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::spare_flop} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set tie [$driver getInst]
    return [expr {[string match ${::spare_prefix}* [$tie getName]] && [[$tie getMaster] getName] eq [lindex $::tie_low 0]
        && [[$driver getMTerm] getName] eq [lindex $::tie_low 1]}]
}

# Check the spares against their record
# Fail on a spare cell that is missing, unlocked, moved or turned since insertion, or one that the record lacks
proc check_spares {record} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $record]
    set text [read $handle]
    close $handle
    set problems {}
    set recorded {}
    set pattern {"name": "([^"]+)", "master": "([^"]+)", "x": ([-\d.]+), "y": ([-\d.]+), "orient": "(\w+)"}
    foreach {- name master x y orient} [regexp -all -inline $pattern $text] {
        dict set recorded $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "$name is gone"
            continue
        }
        lassign [$inst getLocation] ix iy
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend problems "$name is a [[$inst getMaster] getName]"
        }
        if {round($x * $dbu) != $ix || round($y * $dbu) != $iy || [$inst getOrient] ne $orient} {
            lappend problems [format "%s moved to (%.3f, %.3f) %s" $name [expr {$ix / double($dbu)}] \
                [expr {$iy / double($dbu)}] [$inst getOrient]]
        }
    }
    if {![dict size $recorded]} {
        error "$record lists no spare cells"
    }
    foreach inst [$block getInsts] {
        if {[string match ${::spare_prefix}* [$inst getName]] && ![dict exists $recorded [$inst getName]]} {
            lappend problems "[$inst getName] is not in $record"
        }
    }
    if {[llength $problems]} {
        error "[llength $problems] spare cells are not as inserted, such as [lrange $problems 0 4]"
    }
    puts "[dict size $recorded] spare cells locked where they were inserted"
}

# Load a stage
proc load_stage {odb {sdc ""}} {
    load_kit
    read_db $odb
    if {$sdc ne ""} {
        read_constraints $sdc
    }
    source $::platform_dir/setRC.tcl
}

# Write a stage
proc save_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
    puts "saved $::env(STAGE_DIR)/$name.odb"
}

# Check macro placement
# Fail on a macro that is unplaced, off the manufacturing grid, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend problems "$name is not placed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        foreach {other x1 y1 x2 y2} $boxes {
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                lappend problems "$name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {[llength $problems]} {
        error "illegal macro placement: [join $problems {; }]"
    }
    puts "[expr {[llength $boxes] / 5}] macros placed legally"
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split loads into groups by location
# Cut the loads into columns by x and each column into rows by y, at most per_group loads a group
proc location_groups {iterms per_group} {
    set keyed {}
    foreach iterm $iterms {
        lassign [center_of [$iterm getInst]] x y
        lappend keyed [list $x $y $iterm]
    }
    set count [expr {int(ceil([llength $keyed] / double($per_group)))}]
    set columns [expr {int(ceil(sqrt($count)))}]
    set column_size [expr {int(ceil([llength $keyed] / double($columns)))}]
    set by_x [lsort -integer -index 0 $keyed]
    set groups {}
    for {set start 0} {$start < [llength $by_x]} {incr start $column_size} {
        set part [lsort -integer -index 1 [lrange $by_x $start [expr {$start + $column_size - 1}]]]
        for {set row 0} {$row < [llength $part]} {incr row $per_group} {
            lappend groups [lmap item [lrange $part $row [expr {$row + $per_group - 1}]] {lindex $item 2}]
        }
    }
    return $groups
}

# Buffer a net by location
# Build trees of nets with thousands of loads here, the scan enable and the resets, because repair takes tens of
# minutes on them, and leaves the scan enable alone while case analysis holds it
proc buffer_by_location {block root master fanout} {
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set name [$root getName]
    set level 0
    set created 0
    while {[llength $loads] > $fanout} {
        set next {}
        foreach group [location_groups $loads $fanout] {
            set sum_x 0
            set sum_y 0
            set net [odb::dbNet_create $block "${name}_tree_${level}_$created"]
            foreach iterm $group {
                lassign [center_of [$iterm getInst]] x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $net
            }
            set buffer [odb::dbInst_create $block $master "${name}_buffer_${level}_$created"]
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $root
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend next [$buffer findITerm A]
            incr created
        }
        set loads $next
        incr level
    }
    puts "$name: tree of $created buffers in $level levels"
}

# Check supply pins
# Fail on any supply pin of a cell or macro that is on no net
proc check_supplies {} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins are unconnected, such as [lrange $unconnected 0 4]"
    }
    puts "every supply pin is connected"
}
