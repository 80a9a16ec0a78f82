# Spare cell check
source flow/common.tcl
source flow/layout_settings.tcl
source flow/clock_trunk.tcl
source scripts/timing_session.tcl
package require json

# Limits
# Sign-off holds clock pins to 150 ps of slew at the typical corner
set typical_corner typ_1p20V_25C
set clock_pin_slew_limit_ps 150.0
set tie_load_limit 8

# Count delay cells as buffers on the scan enable and reset trees, where hold repair puts them
set buffer_pattern {^sg13g2_(buf|dlygate)}

# Roles of the spare interface
set role_masters {
    flop sg13g2_sdfrbpq_1 mux sg13g2_mux2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 aoi sg13g2_a21oi_1
    oai sg13g2_o21ai_1 xor sg13g2_xor2_1 inv sg13g2_inv_1 buf sg13g2_buf_2 diode sg13g2_antennanp tie sg13g2_tielo
}
set role_counts {flop 1 mux 2 nand 2 nor 2 aoi 1 oai 1 xor 1 inv 2 buf 1 diode 1}
set failures {}

# Report a failure
proc fail {part message} {
    lappend ::failures $part
    puts "FAIL  $part: $message"
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
}

# Follow a net back through buffers and delay cells, and return the net where the walk stops
proc buffered_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp $::buffer_pattern [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            error "buffer [[$driver getInst] getName] has no input net"
        }
    }
    error "[$net getName] has no root within 64 buffers"
}

# Spare cluster of a tie net, or nothing when a spare tie cell of a listed cluster is not its one driver
proc tie_cluster {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
        return ""
    }
    set driver [lindex $drivers 0]
    set name [[$driver getInst] getName]
    if {![dict exists $::cell_cluster $name] || [dict get $::cell_role $name] ne "tie" \
            || [[$driver getMTerm] getName] ne "L_LO"} {
        return ""
    }
    return [dict get $::cell_cluster $name]
}

# Worst slew in ps at the sinks of a leaf, without the given cells
proc leaf_slew {net skipped} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $skipped [$iterm getInst]] < 0} {
            set worst [expr {max($worst, 1000.0 * [get_property [timer_pin $iterm] slew_max])}]
        }
    }
    return $worst
}

proc main {} {
    global env failures role_masters role_counts tie_load_limit clock_stray_distance typical_corner
    global clock_pin_slew_limit_ps platform_dir sram_dir macro_masters cell_cluster cell_role

    # Check the inputs
    foreach name {ODB SPARES} {
        if {![info exists env($name)] || $env($name) eq ""} {
            error "give the $name environment variable"
        }
        if {![file readable $env($name)]} {
            error "$env($name) is missing or unreadable"
        }
    }
    set liberty $platform_dir/lib/sg13g2_stdcell_$typical_corner.lib
    if {![file readable $liberty]} {
        error "$liberty is missing"
    }

    # Read spares.json
    set handle [open $env(SPARES)]
    set text [read $handle]
    close $handle
    if {[string trim $text] eq ""} {
        fail spares.json "$env(SPARES) is empty"
        return
    }
    if {[catch {json::json2dict $text} spares]} {
        fail spares.json "$env(SPARES) does not parse: $spares"
        return
    }
    if {![dict exists $spares prefix] || [dict get $spares prefix] eq "" || ![dict exists $spares clusters]} {
        fail spares.json "$env(SPARES) gives no prefix or no clusters"
        return
    }
    set prefix [dict get $spares prefix]
    set clusters [dict get $spares clusters]
    if {![llength $clusters]} {
        fail spares.json "$env(SPARES) lists no cluster"
        return
    }

    # Check each listed cluster and cell
    set cell_cluster {}
    set cell_role {}
    set listed {}
    foreach cluster $clusters {
        foreach key {name kind domain x y cells} {
            if {![dict exists $cluster $key]} {
                fail spares.json "a cluster has no $key: [string range $cluster 0 80]"
                return
            }
        }
        set name [dict get $cluster name]
        set kind [dict get $cluster kind]
        set domain [dict get $cluster domain]
        if {$kind eq "grid" && ($domain ni {clk_core clk_fab clk_dl null} || ![regexp "^${prefix}c\\d+_r\\d+\$" $name])} {
            fail spares.json "grid cluster $name has domain $domain"
            return
        }
        if {$kind eq "channel" && ($domain ne "null" || ![regexp "^${prefix}(lane\\d|queue)\$" $name])} {
            fail spares.json "channel cluster $name has domain $domain"
            return
        }
        if {$kind ni {grid channel} || ![string is double -strict [dict get $cluster x]] \
                || ![string is double -strict [dict get $cluster y]] || ![llength [dict get $cluster cells]]} {
            fail spares.json "cluster $name has kind $kind, centre [dict get $cluster x] [dict get $cluster y] and\
                [llength [dict get $cluster cells]] cells"
            return
        }
        foreach cell [dict get $cluster cells] {
            foreach key {name master x y orient} {
                if {![dict exists $cell $key]} {
                    fail spares.json "a cell of $name has no $key"
                    return
                }
            }
            set cell_name [dict get $cell name]
            if {![regexp "^[string map {. \\.} $name]_(\[a-z\]+)_\\d+\$" $cell_name -> role] \
                    || ![dict exists $role_masters $role] || [dict get $role_masters $role] ne [dict get $cell master]} {
                fail spares.json "cell $cell_name of $name, listed as [dict get $cell master], has no role of the\
                    interface"
                return
            }
            if {[dict exists $cell_cluster $cell_name]} {
                fail spares.json "cell $cell_name is listed twice"
                return
            }
            dict set cell_cluster $cell_name $name
            dict set cell_role $cell_name $role
            dict set listed $cell_name $cell
        }
    }
    puts "read $env(SPARES): [llength $clusters] clusters, [dict size $listed] cells, prefix $prefix"

    # Read the database at the typical corner
    read_liberty $liberty
    foreach master $macro_masters {
        set views [glob -nocomplain $sram_dir/lib/${master}_$typical_corner.lib]
        if {[llength $views] != 1} {
            error "expected one $typical_corner Liberty view of $master, found [llength $views]"
        }
        read_liberty [lindex $views 0]
    }
    read_db $env(ODB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set scan_enable [$block findBTerm scan_en]
    if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
        error "the database has no net on port scan_en"
    }

    # Find the clock leaves and their domains
    set leaves {}
    set register_domains {}
    foreach net [find_leaf_nets] {
        lassign [clock_source $net] port gated
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                dict set register_domains [[$iterm getInst] getName] $port
            }
        }
        if {[drives_macro $net] || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set tree [leaf_tree $net]
        set gate [expr {$tree eq $port ? "" : $tree}]
        set sinks [expr {[llength [$net getITerms]] - 1}]
        lappend leaves [list $net $port $gate $sinks [center_of [[$net getFirstOutput] getInst]]]
    }
    if {![dict size $register_domains]} {
        error "found no register on a clock tree in $env(ODB)"
    }
    puts "[llength $leaves] clock leaves with a buffer and without a macro, [dict size $register_domains] registers"

    # Find each domain's reset tree
    # The root is the net behind buffers and delay cells that most of the domain's registers take
    foreach {register domain} $register_domains {
        set reset [[$block findInst $register] findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
            continue
        }
        dict incr reset_votes($domain) [[buffered_root [$reset getNet]] getName]
    }
    foreach domain {clk_core clk_fab clk_dl} {
        if {![info exists reset_votes($domain)]} {
            set reset_root($domain) ""
            puts "$domain: no register with a reset"
            continue
        }
        set ranked [lsort -integer -decreasing -stride 2 -index 1 $reset_votes($domain)]
        set reset_root($domain) [lindex $ranked 0]
        puts "$domain: reset tree from net $reset_root($domain), [lindex $ranked 1] registers"
    }

    # List and check each cluster
    set counts {removed 0 resized 0 moved 0}
    set flops {}
    foreach cluster $clusters {
        set name [dict get $cluster name]
        set domain [dict get $cluster domain]
        set cells [dict get $cluster cells]
        puts [format "cluster %s  %s  %s  centre %.2f %.2f um  %d cells" $name [dict get $cluster kind] $domain \
            [dict get $cluster x] [dict get $cluster y] [llength $cells]]

        # Check the contents
        set held {}
        foreach cell $cells {
            dict incr held [dict get $cell_role [dict get $cell name]]
        }
        foreach {role count} $role_counts {
            if {$role eq "flop"} {
                set count [expr {$domain eq "null" ? 0 : $domain eq "clk_fab" ? 4 : 1}]
            }
            set found [expr {[dict exists $held $role] ? [dict get $held $role] : 0}]
            if {$found != $count} {
                fail contents "$name holds $found $role cells where the interface gives $count"
            }
        }
        if {![dict exists $held tie]} {
            fail contents "$name holds no tie cell"
        }

        foreach cell $cells {
            set cell_name [dict get $cell name]
            set role [dict get $cell_role $cell_name]
            set inst [$block findInst $cell_name]
            if {$inst eq "NULL"} {
                puts "    $cell_name  missing"
                fail removed "$cell_name of $name is not in the database"
                dict incr counts removed
                continue
            }
            set master [[$inst getMaster] getName]
            lassign [$inst getLocation] x y
            set orient [$inst getOrient]
            puts [format "    %-28s %-18s %9.3f %9.3f %-3s %s" $cell_name $master [expr {$x / double($dbu)}] \
                [expr {$y / double($dbu)}] $orient [$inst getPlacementStatus]]
            if {$master ne [dict get $cell master]} {
                fail resized "$cell_name is $master, listed as [dict get $cell master]"
                dict incr counts resized
            }
            set listed_x [expr {round([dict get $cell x] * $dbu)}]
            set listed_y [expr {round([dict get $cell y] * $dbu)}]
            if {$x != $listed_x || $y != $listed_y || $orient ne [dict get $cell orient]} {
                fail moved [format "%s stands at %.3f %.3f %s, listed at %.3f %.3f %s" $cell_name \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient [dict get $cell x] \
                    [dict get $cell y] [dict get $cell orient]]
                dict incr counts moved
            }

            # Check dont_touch
            if {$role eq "flop" && [$inst isDoNotTouch]} {
                fail "dont touch" "$cell_name is dont_touch, which stops the tree builders"
            } elseif {$role ne "flop" && ![$inst isDoNotTouch]} {
                fail "dont touch" "$cell_name is not dont_touch"
            }

            # Check each signal pin
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {$role eq "tie"} {
                    continue
                } elseif {$role eq "flop" && $pin eq "SCE"} {
                    set root [expr {$net eq "NULL" ? "NULL" : [buffered_root $net]}]
                    if {$root eq "NULL" || [llength [$root getBTerms]] != 1 \
                            || [[lindex [$root getBTerms] 0] getName] ne "scan_en"} {
                        set stop [expr {$root eq "NULL" ? "no net" : "net [$root getName]"}]
                        fail "scan enable" "[pin_name $iterm] is on [net_name $net], which leads back through\
                            buffers to $stop, not to port scan_en"
                    }
                } elseif {$role eq "flop" && $pin eq "RESET_B"} {
                    set root [expr {$net eq "NULL" ? "" : [[buffered_root $net] getName]}]
                    if {$domain eq "null" || $root eq "" || $root ne $reset_root($domain)} {
                        fail reset "[pin_name $iterm] is on [net_name $net], which is not on the $domain reset tree"
                    }
                } elseif {[$iterm isInputSignal] && $role ne "diode" && ($role ne "flop" || $pin in {D SCD CLK})} {
                    if {[tie_cluster $net] ne $name} {
                        fail connection "[pin_name $iterm] is on [net_name $net], not on a tie net of $name"
                    }
                } elseif {$net ne "NULL"} {
                    fail connection "[pin_name $iterm] is on net [$net getName], where it should be on no net"
                }
            }
            if {$role eq "flop"} {
                lappend flops [list $inst $name $domain]
            }
        }

        # Check the tie nets
        foreach cell $cells {
            set cell_name [dict get $cell name]
            set inst [$block findInst $cell_name]
            if {[dict get $cell_role $cell_name] ne "tie" || $inst eq "NULL"} {
                continue
            }
            set net [[$inst findITerm L_LO] getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {![$net isDoNotTouch]} {
                fail "dont touch" "tie net [$net getName] is not dont_touch"
            }
            if {[tie_cluster $net] ne $name} {
                fail "tie net" "[$net getName] of $cell_name has another driver or a port"
            }
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
            if {[llength $loads] > $tie_load_limit} {
                fail "tie net" "[$net getName] has [llength $loads] loads, over $tie_load_limit"
            }
            foreach iterm $loads {
                set load [[$iterm getInst] getName]
                if {![dict exists $cell_cluster $load] || [dict get $cell_cluster $load] ne $name} {
                    fail "tie net" "[$net getName] of $name has load [pin_name $iterm] outside its cluster"
                }
            }
        }
    }

    # Check for unlisted spares
    set unlisted 0
    foreach inst [$block getInsts] {
        if {[string match $prefix* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
            fail unlisted "[$inst getName] ([[$inst getMaster] getName]) has the prefix $prefix and is not listed"
            incr unlisted
        }
    }

    if {![llength $flops]} {
        error "no spare flop to give a clock leaf"
    }

    # Find the fanout limit of the kit's Liberty
    set handle [open $platform_dir/lib/sg13g2_stdcell_$typical_corner.lib]
    set text [read $handle]
    close $handle
    if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $text -> fanout_limit]} {
        error "no default_max_fanout in sg13g2_stdcell_$typical_corner.lib"
    }
    puts [format "leaves with room hold fewer than %g sinks, within %.0f um of the flop (Manhattan, leaf buffer to\
        flop centres)" $fanout_limit $clock_stray_distance]

    # Name the nearest leaves with room for each flop
    # Pass over a leaf across a macro from the flop, whose wire would detour round the macro's end
    set limit [expr {$clock_stray_distance * $dbu}]
    set boxes [macro_boxes]
    set chosen {}
    set no_leaf 0
    foreach flop $flops {
        lassign $flop inst cluster domain
        set here [center_of $inst]
        set nearest ""
        set ungated ""
        set full 0
        foreach leaf $leaves {
            lassign $leaf net port gate sinks origin
            if {$port ne $domain} {
                continue
            }
            if {[llength [macro_between $here $origin $boxes]]} {
                continue
            }
            set d [distance $here $origin]
            if {$sinks >= $fanout_limit} {
                incr full [expr {$d <= $limit}]
                continue
            }
            if {$nearest eq "" || $d < [lindex $nearest end]} {
                set nearest [concat $leaf $d]
            }
            if {$gate eq "" && ($ungated eq "" || $d < [lindex $ungated end])} {
                set ungated [concat $leaf $d]
            }
        }
        set line "[$inst getName] $domain:"
        if {$nearest ne "" && [lindex $nearest end] <= $limit} {
            lassign $nearest net port gate sinks origin d
            append line [format " leaf %s %.1f um, %d sinks, %s" [$net getName] [expr {$d / double($dbu)}] $sinks \
                [expr {$gate eq "" ? "ungated" : "behind clock gate $gate"}]]
            dict lappend chosen [$net getName] $inst
        } elseif {$nearest ne ""} {
            append line [format " no leaf with room within the stray distance (%d full ones), nearest %s %.1f um" $full \
                [[lindex $nearest 0] getName] [expr {[lindex $nearest end] / double($dbu)}]]
        } else {
            append line " no leaf with room ($full full ones within the stray distance)"
        }
        if {$ungated ne ""} {
            lassign $ungated net port gate sinks origin d
            append line [format ", nearest ungated leaf %s %.1f um, %d sinks" [$net getName] \
                [expr {$d / double($dbu)}] $sinks]
        } else {
            append line ", no ungated leaf with room"
        }
        puts $line
        if {$nearest eq "" || [lindex $nearest end] > $limit} {
            fail "no leaf" "[$inst getName] has no $domain leaf with room within [format %.0f $clock_stray_distance] um"
            incr no_leaf
        }
    }

    # Read the leaves' extracted slews
    # On release 1.2's layout the placement estimate read 39 ps at a leaf whose routed wire detours and extracts at
    # 147 ps. Where sign-off's parasitics are given, add to each flop's estimate what extraction reads above the
    # estimate at the leaf's own sinks.
    set extracted {}
    set spef [expr {[info exists env(SPEF)] ? $env(SPEF) : ""}]
    if {$spef ne ""} {
        if {![file readable $spef]} {
            error "$spef is missing or unreadable"
        }
        read_spef $spef
    }
    read_mode constraints/gienah_efc_func.sdc
    if {$spef ne ""} {
        foreach {leaf_name insts} $chosen {
            dict set extracted $leaf_name [leaf_slew [$block findNet $leaf_name] $insts]
        }
        puts "extracted slews of [dict size $extracted] leaves from $spef"
    }

    # Hang each flop on its named leaf in this session only
    # Tie nets are dont_touch and the database refuses to take a pin off them, so clear the flag here, where
    # nothing is written back.
    foreach {leaf_name insts} $chosen {
        set leaf [$block findNet $leaf_name]
        $leaf setDoNotTouch 0
        foreach inst $insts {
            set clock_pin [$inst findITerm CLK]
            if {[$clock_pin getNet] ne "NULL"} {
                [$clock_pin getNet] setDoNotTouch 0
                $clock_pin disconnect
            }
            $clock_pin connect $leaf
        }
    }

    # Estimate the clock pin slews
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "estimate: $typical_corner Liberty of the cells and macros, func constraints with propagated clocks,\
        parasitics estimated from placement with the platform's wire RC, each flop's CLK joined to its named leaf\
        in this session, flops sharing a leaf estimated together, [expr {$spef eq "" ? "no extracted slews" : \
        "raised by the extracted excess at the leaf's own sinks"}]"
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach {leaf_name insts} $chosen {
        set own [leaf_slew [$block findNet $leaf_name] $insts]
        set excess 0.0
        if {$spef ne ""} {
            set excess [expr {max(0.0, [dict get $extracted $leaf_name] - $own)}]
        }
        foreach inst $insts {
            set estimate [expr {1000.0 * [get_property [timer_pin [$inst findITerm CLK]] slew_max]}]
            set slew [expr {$estimate + $excess}]
            set line [format "%s/CLK on %s: %.1f ps, estimated %.1f ps, the leaf's own sinks %.1f ps estimated" \
                [$inst getName] $leaf_name $slew $estimate $own]
            if {$spef ne ""} {
                append line [format " and %.1f ps extracted" [dict get $extracted $leaf_name]]
            }
            puts $line
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [$inst getName]/CLK
            }
            if {$slew > $clock_pin_slew_limit_ps} {
                fail slew [format "%s/CLK would see %.1f ps on %s, over %.0f ps" [$inst getName] $slew $leaf_name \
                    $clock_pin_slew_limit_ps]
                incr over
            }
        }
    }
    if {$worst_pin eq "" && $no_leaf < [llength $flops]} {
        error "no clock pin slew was read"
    }

    puts [format "summary: %d clusters, %d cells listed, %d removed, %d resized, %d moved, %d unlisted, %d flops,\
        %d without a leaf, worst clock pin slew %.1f ps at %s, %d over %.0f ps, %d failures" [llength $clusters] \
        [dict size $listed] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] $unlisted \
        [llength $flops] $no_leaf $worst $worst_pin $over $clock_pin_slew_limit_ps [llength $failures]]
}

if {[catch main message]} {
    puts "FAIL  check could not run: $message"
    lappend failures run
}
if {[llength $failures]} {
    puts "spare check FAIL"
    exit 1
}
puts "spare check PASS"
