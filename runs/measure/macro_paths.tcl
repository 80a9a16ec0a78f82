# Macro clock arrivals and path slacks at one corner
source scripts/timing_session.tcl

set corner $::env(CORNER)
open_corner $::env(ODB) $corner
annotate $::env(SPEF)
read_mode constraints/gienah_efc_func.sdc
set block [ord::get_db_block]

# Sink arrivals of each domain
proc domain_sinks {clock} {
    set arrivals {}
    foreach {net leaf} [walk_clock_trees] {
        if {!$leaf || [lindex [clock_source $net] 0] ne $clock} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend arrivals [get_property [timer_pin $iterm] arrival_max_rise]
            }
        }
    }
    return [lsort -real $arrivals]
}
source flow/clock_trunk.tcl
foreach clock {clk_core clk_dl} {
    set sinks [domain_sinks $clock]
    dict set latest $clock [lindex $sinks end]
    puts [format "%s %s: %d sinks, earliest %.3f ns, latest %.3f ns" $corner $clock [llength $sinks] [lindex $sinks 0] \
        [lindex $sinks end]]
}

# Worst slack of a path group, or none
proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $ends]} {
        return "-"
    }
    return [format %.3f [get_property [lindex $ends 0] slack]]
}

# Each macro clock pin
set handle [open $::env(OUTPUT) w]
puts $handle "corner\tpin\tclock\tarrival_ns\tbefore_latest_ns\tread_setup_ns\tread_hold_ns\twrite_setup_ns\tinput_hold_ns\tslew_ns"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set port [lindex [clock_source $net] 0]
        set side [string index [[$iterm getMTerm] getName] 0]
        set pin [timer_pin $iterm]
        set arrival [get_property $pin arrival_max_rise]
        set outputs [get_pins [$inst getName]/${side}_DOUT*]
        set inputs [get_pins -quiet [lmap name {DIN* ADDR* BM* MEN WEN REN} {expr {"[$inst getName]/${side}_$name"}}]]
        set line [list $corner [get_full_name $pin] $port [format %.3f $arrival] \
            [format %.3f [expr {[dict get $latest $port] - $arrival}]] \
            [worst -through $outputs -path_delay max] [worst -through $outputs -path_delay min] \
            [worst -to $inputs -path_delay max] \
            [worst -to $inputs -path_delay min] [format %.3f [get_property $pin slew_max]]]
        puts $handle [join $line "\t"]
        puts [join $line "  "]
    }
}
close $handle
