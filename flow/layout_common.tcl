# Gienah-EFC session setup from the clock tree on
source flow/common.tcl
source flow/layout_settings.tcl

# Print setup and hold slack by corner
proc slack_summary {label} {
    set line [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS slow %.3f ns, fast %.3f ns" $label \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max] \
        [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    puts $line
    return $line
}

# Read constraints with each clock's mean arrival measured once
# The SDC asks for a clock's mean arrival at every scan port, and once the tree exists each answer times every
# register again, which takes minutes a port. Keep the answers for the length of one read.
proc read_constraints_once {file} {
    uplevel #0 source /opt/signoff/sdc.tcl
    rename ::at_mean_arrival ::flow_at_mean_arrival
    proc ::at_mean_arrival {clock} {
        set name [sta::get_name [sta::get_clock_error clock $clock]]
        if {![info exists ::flow_arrivals($name)]} {
            set ::flow_arrivals($name) [::flow_at_mean_arrival $clock]
        }
        return $::flow_arrivals($name)
    }
    rename ::source ::flow_source
    proc ::source {args} {
        if {[lindex $args end] eq "/opt/signoff/sdc.tcl"} {
            return
        }
        uplevel 1 [list ::flow_source {*}$args]
    }
    set code [catch {read_constraints $file} result]
    rename ::source {}
    rename ::flow_source ::source
    rename ::at_mean_arrival {}
    rename ::flow_at_mean_arrival ::at_mean_arrival
    array unset ::flow_arrivals
    if {$code} {
        error $result
    }
}
