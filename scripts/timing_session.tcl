# Timing session for the project's own clock and constraint checks
source flow/settings.tcl
set_thread_count 4

# Open a database at one corner
# Read one corner's Liberty alone, as sign-off does, so that every arrival and slew belongs to that corner
proc open_corner {odb role} {
    global platform_dir sram_dir macro_masters slow_corner fast_corner
    if {![file exists $odb]} {
        error "no database $odb"
    }
    set corner [set ${role}_corner]
    read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
    foreach master $macro_masters {
        set views [glob -nocomplain $sram_dir/lib/${master}_[lindex [split $corner _] 0]_*.lib]
        if {[llength $views] != 1} {
            error "expected one $role Liberty view of $master, found [llength $views]"
        }
        read_liberty [lindex $views 0]
    }
    read_db $odb
    puts "opened $odb at $corner"
}

# Read a mode's constraints with the tree built, from the project's root as sign-off reads them
proc read_mode {files} {
    set ::clock_tree_built 1
    foreach sdc $files {
        if {![file exists $sdc]} {
            error "no constraints $sdc"
        }
        uplevel #0 [list source $sdc]
        puts "read $sdc"
    }
    set_propagated_clock [all_clocks]
}

# Annotate parasitics
# Take the SPEF where one is given, extract a routed database with the kit's rules, and estimate a placed one
proc annotate {spef} {
    global platform_dir
    if {$spef ne ""} {
        if {![file exists $spef]} {
            error "no parasitics $spef"
        }
        read_spef $spef
        puts "parasitics from $spef"
        return "extracted"
    }
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    source $platform_dir/setRC.tcl
    if {$routed} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        puts "parasitics extracted with $platform_dir/rcx_patterns.rules"
        return "extracted"
    }
    estimate_parasitics -placement
    puts "note: the database is not routed, so parasitics are estimated from placement"
    return "estimated"
}

# Collect a clock tree
# Walk from the clock's source through buffers, inverters, clock gates and muxes, and return a dict with the
# tree's pins (kind, pin, net) and its sinks, the clock pins of flops, latches and macros
proc clock_tree {clock} {
    set tree {}
    set sinks {}
    set other {}
    set nets {}
    foreach source [get_property $clock sources] {
        set port [[ord::get_db_block] findBTerm [get_full_name $source]]
        lappend nets [get_nets [[$port getNet] getName]]
    }
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -of_objects $net] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set direction [get_property $pin direction]
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {$direction eq "output"} {
                lappend tree [list driver $pin $name]
                continue
            }
            if {[get_property $pin is_register_clock]} {
                lappend sinks [list sink $pin $name]
                continue
            }
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {![llength $outputs]} {
                lappend other [list load $pin $name]
                continue
            }
            lappend tree [list input $pin $name]
            foreach output $outputs {
                set next [get_nets -of_objects $output]
                if {$next ni {"" NULL}} {
                    lappend nets $next
                }
            }
        }
    }
    return [dict create tree $tree sinks $sinks other $other nets [dict keys $seen]]
}
