# Liberty view against the flat timing
source flow/settings.tcl

set script [file normalize [info script]]
set views $::env(VIEWS_DIR)
set role $::env(CORNER)
set corner_name [set ${role}_corner]
set model_lib $views/${design}_$corner_name.lib
set sdc $views/${design}_func.sdc
set spef $views/${design}_$corner_name.spef
set interfaces {
    "event lanes" clk_core lane*
    "time code" clk_core tc_*
    AHB-Lite clk_fab ahb_*
    downlink clk_dl dl_*
}

# Set every interface port to a zero delay against its clock at the port, without reference pin
proc zero_port_delays {} {
    global interfaces
    foreach {interface clock pattern} $interfaces {
        set_input_delay 0 -clock $clock [get_ports $pattern -filter "direction == input"]
        set outputs [get_ports -quiet $pattern -filter "direction == output"]
        if {[llength $outputs]} {
            set_output_delay 0 -clock $clock $outputs
        }
    }
}

# Measure the interface ports and the clock insertion delays
# An input's setup is period - setup uncertainty - slack and its hold is -slack - hold uncertainty, so both are taken
# from the clock edge at the clock port with the capture latency in them, as a Liberty check is. An output's figure
# is its arrival from the same edge. The model holds its clock tree as clock tree path arcs, which the timer reports
# as internal latency.
proc measure {derates {selection {}}} {
    global interfaces uncertainty
    if {$derates eq "without"} {
        unset_timing_derate
    }
    set figures {}
    foreach {interface clock pattern} $interfaces {
        set period [get_property [get_clocks $clock] period]
        foreach port [get_ports $pattern -filter "direction == input"] {
            set name [get_full_name $port]
            if {[llength $selection] && $name ni $selection} {
                continue
            }
            foreach {delay figure} {max setup min hold} {
                set slacks {}
                foreach path_end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay] {
                    lappend slacks [get_property $path_end slack]
                }
                if {![llength $slacks]} {
                    continue
                }
                set slack [tcl::mathfunc::min {*}$slacks]
                dict set figures $interface $figure $name [expr {$delay eq "max" \
                    ? $period - [dict get $uncertainty setup,$clock] - $slack \
                    : -$slack - [dict get $uncertainty hold,$clock]}]
            }
        }
        foreach port [get_ports -quiet $pattern -filter "direction == output"] {
            set name [get_full_name $port]
            if {[llength $selection] && $name ni $selection} {
                continue
            }
            foreach {delay figure} {max "clock-to-output max" min "clock-to-output min"} {
                set path_end [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay]
                if {[llength $path_end] == 1} {
                    dict set figures $interface $figure $name \
                        [get_property [lindex [get_property $path_end points] end] arrival]
                }
            }
        }
        sta::redirect_string_begin
        report_clock_latency -clock $clock -include_internal_latency -digits 4
        set text [sta::redirect_string_end]
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $text -> min max]} {
            error "no insertion delay of $clock in:\n$text"
        }
        dict set figures $clock "insertion min" $clock $min
        dict set figures $clock "insertion max" $clock $max
    }
    puts "measured the interface ports $derates derates"
    return $figures
}

# Time the model in a wrapper
# This side runs in sta, which the flat side starts with the wrapper folder in WRAPPER
if {[info exists ::env(WRAPPER)]} {
    set work $::env(WRAPPER)
    set handle [open $work/uncertainty.dict]
    set uncertainty [read $handle]
    close $handle
    read_liberty [set ${role}_cell_lib]
    read_liberty $model_lib
    read_verilog $work/wrapper.v
    link_design ${design}_wrapper
    source $work/wrapper.sdc
    zero_port_delays
    set results [dict create with [measure with]]
    dict set results without [measure without]
    set handle [open $work/model.dict w]
    puts $handle $results
    close $handle
    exit
}

source scripts/timing_session.tcl
foreach file [list $model_lib $sdc $spef] {
    if {![file exists $file]} {
        error "no view $file"
    }
}
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] liberty_compare_[pid]]
file mkdir $work

# Make the model's constraints
# Take the driving cell off the clock ports, as the Liberty view was written. Leave out the interface ports' delays
# here rather than unset them later, because unsetting a delay with a reference pin crashes the timer of OpenROAD
# 26Q2. The wrapper keeps the clocks, the port settings and the derates, because the register pins and cells that
# the rest name are inside the model.
set handle [open $sdc]
set lines [split [read $handle] "\n"]
close $handle
set clock_ports {}
set uncertainty {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
        lappend clock_ports $port
    }
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
        dict set uncertainty $check,$clock $value
    }
}
set model {}
set wrapper {}
set dropped 0
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
        incr dropped
        continue
    }
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{(\S+)\}\]$} $line -> kind port]} {
        set interface_port 0
        foreach {interface clock pattern} $interfaces {
            if {[string match $pattern $port]} {
                set interface_port 1
            }
        }
        if {$interface_port} {
            continue
        }
    }
    lappend model $line
    if {[lindex [split $line] 0] in {create_clock set_clock_uncertainty set_propagated_clock set_driving_cell
            set_load set_input_transition set_timing_derate set_case_analysis}
        && ![regexp {get_(pins|cells)} $line]} {
        lappend wrapper $line
    }
}
if {$dropped != [llength $clock_ports]} {
    error "expected a driving cell on each of the clock ports $clock_ports"
}
foreach {name text} [list model.sdc [join $model "\n"] wrapper.sdc [join $wrapper "\n"] uncertainty.dict $uncertainty] {
    set handle [open $work/$name w]
    puts $handle $text
    close $handle
}

# Open the layout at the corner with the model's constraints and the view's parasitics
open_corner $::env(ODB) $role
read_mode [list $work/model.sdc]
annotate $spef

# Write the wrapper with every signal port of the block
set ports {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set name [get_full_name $port]
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    if {[dict exists $ports $name]} {
        set bit [expr {max($bit, [lindex [dict get $ports $name] 1])}]
    }
    dict set ports $name [list $direction $bit]
}
set handle [open $work/wrapper.v w]
puts $handle "module ${design}_wrapper ([join [dict keys $ports] {, }]);"
set connections {}
dict for {name port} $ports {
    lassign $port direction bit
    puts $handle [expr {$bit < 0 ? "  $direction $name;" : "  $direction \[$bit:0\] $name;"}]
    lappend connections ".$name\($name\)"
}
puts $handle "  $design model ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

# Time the wrapper
puts "timing [file tail $model_lib] in a wrapper"
set ::env(WRAPPER) $work
exec sta -no_init -exit $script >@ stdout 2>@ stderr
set handle [open $work/model.dict]
set liberty [read $handle]
close $handle

# Time the flat layout, every port with the derates
zero_port_delays
set flat [dict create with [measure with]]

# Check that every interface has its figures
foreach {interface clock pattern} $interfaces {
    set figures {setup hold}
    if {[llength [get_ports -quiet $pattern -filter "direction == output"]]} {
        lappend figures "clock-to-output max" "clock-to-output min"
    }
    foreach figure $figures {
        if {![dict exists $flat with $interface $figure]} {
            error "no $figure of the $interface in the flat timing"
        }
    }
}

# Pick the worst port of each figure
set selection {}
set rows {}
dict for {group by_figure} [dict get $flat with] {
    dict for {figure values} $by_figure {
        set order [lsort -real -stride 2 -index 1 $values]
        set port [lindex $order [expr {$figure eq "clock-to-output min" ? 0 : "end-1"}]]
        lappend rows [list $group $figure $port]
        lappend selection $port
    }
}

# Time the worst ports again without the derates
dict set flat without [measure without $selection]

# Print the table
puts "\nLiberty view [file tail $model_lib] against the flat timing of $::env(ODB), ns"
puts [format "%-12s %-20s %-18s  %-26s  %-26s" "" "" "" "without derates" "with the view's derates"]
puts [format "%-12s %-20s %-18s  %8s %8s %8s  %8s %8s %8s" interface figure port \
    Liberty flat diff Liberty flat diff]
foreach row $rows {
    lassign $row group figure port
    set cells {}
    foreach derates {without with} {
        foreach side [list $liberty $flat] {
            if {![dict exists $side $derates $group $figure $port]} {
                error "no $figure of $port $derates derates"
            }
        }
        set model_value [dict get $liberty $derates $group $figure $port]
        set flat_value [dict get $flat $derates $group $figure $port]
        lappend cells $model_value $flat_value [expr {$model_value - $flat_value}]
    }
    puts [format "%-12s %-20s %-18s  %8.3f %8.3f %+8.3f  %8.3f %8.3f %+8.3f" $group $figure $port {*}$cells]
}
file delete -force $work
