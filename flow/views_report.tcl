# Hand-off timing report of one mode at one corner
source scripts/timing_session.tcl

set mode $::env(MODE)
set role $::env(CORNER)
set corner_name [set ${role}_corner]
set views $::env(VIEWS_DIR)
set sdc $views/${design}_$mode.sdc
set spef $views/${design}_$corner_name.spef
set paths_per_group 5

# Time the view alone, from its own constraints and parasitics
open_corner $::env(STAGE_DIR)/final.odb $role
read_mode [list $sdc]
annotate $spef

# Read the derates that the view's constraints set
set derate {cell,late 1.0 cell,early 1.0 net,late 1.0 net,early 1.0}
set handle [open $sdc]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^set_timing_derate (.*)$} $line -> words]} {
        continue
    }
    set value [lindex $words end]
    set kinds [expr {"-cell_delay" in $words ? "cell" : ("-net_delay" in $words ? "net" : "cell net")}]
    set sides [expr {"-late" in $words ? "late" : ("-early" in $words ? "early" : "late early")}]
    foreach kind $kinds {
        foreach side $sides {
            dict set derate $kind,$side $value
        }
    }
}
close $handle

# Summarize each path group
# One path a endpoint, so the count is of endpoints and the total is over endpoints
proc group_summary {delay} {
    set rows {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set group [get_property $path_end endpoint_clock]
        set group [expr {$group eq "" || $group eq "NULL" ? "max_delay" : [get_name $group]}]
        set slack [get_property $path_end slack]
        if {![dict exists $rows $group]} {
            dict set rows $group [list 0 1e30 0.0 0]
        }
        lassign [dict get $rows $group] count worst total failing
        incr count
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        dict set rows $group [list $count $worst $total $failing]
    }
    return $rows
}

# Add the derate of each arc to the path lines
# A line ending at a cell's output pin carries the cell derate and one ending at an input pin or an output port the
# net derate. The launch side of a setup check and the capture side of a hold check take the late factor, the
# others the early one. External delays, check times, uncertainty and the pessimism credit carry none.
proc with_derates {text} {
    global derate
    set lines {}
    set delay max
    set side launch
    foreach line [split $text "\n"] {
        if {[regexp {^Path Type: (max|min)} $line -> delay]} {
            set side launch
        } elseif {[regexp {^Startpoint:} $line]} {
            set side launch
        } elseif {[regexp {Delay\s+Time\s+Description} $line]} {
            append line "  Derate"
        } elseif {[regexp {^\s+[-0-9.]+\s+data arrival time} $line] && $side eq "launch"} {
            set side capture
        } elseif {[regexp {[\^v] (\S+) \((\S+)\)$} $line -> name owner]} {
            set late [expr {($delay eq "max") == ($side eq "launch")}]
            set when [expr {$late ? "late" : "early"}]
            if {$owner eq "in"} {
                set kind ""
            } elseif {$owner eq "out"} {
                set kind net
            } else {
                set pin [get_pins -quiet $name]
                if {[llength $pin] != 1} {
                    error "no single pin $name in the line '$line'"
                }
                set kind [expr {[get_property $pin direction] eq "output" ? "cell" : "net"}]
            }
            if {$kind ne ""} {
                append line [format "  %.3f %s %s" [dict get $derate $kind,$when] $kind $when]
            }
        }
        lappend lines $line
    }
    return [join $lines "\n"]
}

# Report the worst paths of each group with their derates
proc worst_paths {delay count} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap input_pins} -digits 3
    return [with_derates [sta::redirect_string_end]]
}

# Write the report
file mkdir $views/reports
set output $views/reports/timing_${mode}_$role.rpt
set handle [open $output.partial w]
puts $handle "Gienah-EFC timing, mode $mode, corner $corner_name"
puts $handle "constraints [file tail $sdc], parasitics [file tail $spef]"
puts $handle [format "derates: cell late %.3f early %.3f, net late %.3f early %.3f" \
    [dict get $derate cell,late] [dict get $derate cell,early] [dict get $derate net,late] [dict get $derate net,early]]
foreach {delay check} {max setup min hold} {
    puts $handle "\n[string totitle $check] and [expr {$check eq "setup" ? "recovery" : "removal"}] by endpoint clock"
    puts $handle [format "%-12s %10s %10s %10s %10s" clock endpoints "WNS ns" "TNS ns" failing]
    dict for {group row} [group_summary $delay] {
        lassign $row count worst total failing
        puts $handle [format "%-12s %10d %10.3f %10.3f %10d" $group $count $worst $total $failing]
    }
}
foreach {delay check} {max setup min hold} {
    puts $handle "\nWorst $check paths, $paths_per_group per group\n"
    puts $handle [worst_paths $delay $paths_per_group]
}
close $handle
file rename -force $output.partial $output
puts "wrote $output"
