# Scan insertion on the database

# Scan flops of the design
# Spare flops take no part in the chains
proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match ${::spare_prefix}* [$inst getName]]} {
            continue
        }
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Tie a test enable to scan_en
# Drop the tie cell that held it, so no constant is left on the pin
proc connect_scan_enable {block inst pin} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set enable [$block findNet scan_en]
    if {$old ne "NULL" && [$old getName] eq "scan_en"} {
        return 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        foreach other [$old getITerms] {
            set driver [$other getInst]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
                break
            }
        }
    }
    $iterm connect $enable
    return 1
}

# Swap flops for scan flops and tie the test enables
proc scan_swap {block} {
    set_dft_config -max_length $::scan_max_chain -clock_mixing no_mix
    scan_replace
    set flops 0
    foreach inst [scan_flops $block] {
        incr flops [connect_scan_enable $block $inst SCE]
    }
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
            incr gates [connect_scan_enable $block $inst $::clock_gate_test_pin]
        }
    }
    puts "scan enable on $flops flops and $gates clock gates"
}

# Clock port behind a clock pin
# Walk back through buffers, inverters and clock gates to the port that drives the net
proc clock_root {net} {
    global clock_roots
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists clock_roots([$net getName])]} {
            set root $clock_roots([$net getName])
            break
        }
        if {[llength [$net getBTerms]]} {
            set root [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_cell} {
            set net [net_of $inst CLK]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
            set net [net_of $inst A]
        } else {
            error "clock net [$net getName] is driven by $master [$inst getName]"
        }
    }
    if {![info exists root]} {
        error "clock net [$start getName] has no port within 64 cells"
    }
    set clock_roots([$start getName]) $root
    return $root
}

# The flop that a first synchronizer stage feeds
proc next_stage {inst} {
    set net [net_of $inst Q]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            return [$iterm getInst]
        }
    }
    error "synchronizer stage [$inst getName] feeds no flop"
}

# Order flops by location
# Sweep rows of the given height, alternating direction, so that each link of a chain is short
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [center_of $inst] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Stitch the chains
# Chains hold one clock domain each and are cut from a serpentine by location. A first synchronizer stage is moved
# right in front of the stage it feeds, so it never ends a chain and feeds nothing but that stage.
proc scan_stitch {block report} {
    global scan_max_chain scan_out_gate
    set dbu [$block getDbUnitsPerMicron]

    # Group flops by domain
    set domains {}
    foreach inst [scan_flops $block] {
        dict lappend domains [clock_root [net_of $inst CLK]] $inst
    }
    set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]

    # Share the ports out, the longest chains first
    set chains {}
    set total 0
    dict for {clock flops} $domains {
        dict set chains $clock [expr {int(ceil([llength $flops] / double($scan_max_chain)))}]
        incr total [dict get $chains $clock]
    }
    set counts [lmap {clock flops} $domains {format "%s %d" $clock [llength $flops]}]
    puts "scan flops by domain: [join $counts {, }]"
    if {$total > $ports} {
        error "the flops need $total chains of at most $scan_max_chain, but the design has $ports scan ports"
    }
    while {$total < $ports} {
        set longest ""
        set length 0
        dict for {clock count} $chains {
            set average [expr {[llength [dict get $domains $clock]] / double($count)}]
            if {$average > $length} {
                set longest $clock
                set length $average
            }
        }
        dict incr chains $longest
        incr total
    }

    # Order each domain and cut it into chains
    set index 0
    set handle [open $report w]
    puts $handle "\{\"chains\": \["
    set separator ""
    foreach clock [lsort [dict keys $domains]] {
        set ordered [serpentine [dict get $domains $clock] [expr {50 * $dbu}]]
        foreach first [lsearch -all -inline -glob [lmap inst $ordered {$inst getName}] *.stage1*] {
            set inst [$block findInst $first]
            set second [next_stage $inst]
            set ordered [lsearch -all -inline -not -exact $ordered $inst]
            set ordered [linsert $ordered [lsearch -exact $ordered $second] $inst]
        }
        set count [dict get $chains $clock]
        set start 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set end [expr {int(round(double([llength $ordered]) * ($chain + 1) / $count)) - 1}]
            while {[string match *.stage1* [[lindex $ordered $end] getName]] && $end < [llength $ordered] - 1} {
                incr end
            }
            set members [lrange $ordered $start $end]
            stitch_chain $block $index $members
            puts -nonewline $handle "$separator\n  \{\"index\": $index, \"clock\": \"$clock\", \"flops\": \["
            puts -nonewline $handle [join [lmap inst $members {format "\"%s\"" [string map {\\ {}} [$inst getName]]}] ", "]
            puts -nonewline $handle "\]\}"
            set separator ","
            puts [format "chain %2d %-8s %4d flops" $index $clock [llength $members]]
            incr index
            set start [expr {$end + 1}]
        }
    }
    puts $handle "\n\]\}"
    close $handle
}

# Connect one chain between scan_in[index] and scan_out[index]
proc stitch_chain {block index members} {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [net_of $inst Q]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[llength [$block getNets]]"]
            [$inst findITerm Q] connect $previous
        }
    }

    # Gate the output with the scan enable, in place of the tie that held it low, so that it stays low in
    # functional operation as the interface promises
    set out [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    set master [[ord::get_db] findMaster $::scan_out_gate]
    set gate [odb::dbInst_create $block $master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm X] connect $out
    lassign [center_of [lindex $members end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

