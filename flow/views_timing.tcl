# Liberty view of one corner
source flow/layout_common.tcl
source flow/views_supply.tcl

# Load one corner alone, because with several loaded the fast view takes the slow clock-to-output
set corner $::env(CORNER)
set corner_name [set ${corner}_corner]
set views $::env(VIEWS_DIR)
set library $views/${design}_$corner_name.lib
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [macro_view $master lef]
}
read_liberty [set ${corner}_cell_lib]
foreach master $macro_masters {
    read_liberty [lindex [glob [file dirname [macro_view $master lib $slow_corner]]/${master}_${corner}_*.lib] 0]
}
read_db $::env(STAGE_DIR)/final.odb

# Make the model's constraints from the view's
# Take the driving cells off the ports, because the chip's timer adds its own driver's delay at each pin and would
# count it twice. Leave out the port delays too, since the model sets its own and the timer can't unset a delay that
# has a reference pin.
set handle [open $views/${design}_func.sdc]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set uncertainty {}
foreach line $lines {
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
        dict set uncertainty $check,$clock $value
    }
    if {[regexp {^set_(driving_cell|input_delay|output_delay) } $line]} {
        continue
    }
    lappend kept $line
}
set model_sdc $::env(STAGE_DIR)/12_views_model_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle
puts "left [expr {[llength $lines] - [llength $kept]}] driving cell and port delay lines out of $model_sdc"
source $model_sdc

# Read the parasitics after the loads, which a later set_load would leave untimed
read_spef $views/${design}_$corner_name.spef

# Write the timing model
write_timing_model -library_name ${design}_$corner_name $library.partial

# Put the derates into the inputs' setup and hold arcs
# The model's arcs carry no derate. The chip derates the clock-to-output and clock tree arcs as cell delays, but a
# setup or hold arc is a check, which it takes as written, so each gets the change that the derates make to the
# block's own figure. With a zero input delay against the clock at the port, setup is the period less the setup
# uncertainty and the slack, and hold is the negative slack less the hold uncertainty, for data rising and falling
# alike. Without derates these equal the model's values, except on the resets, whose paths have a bound of their own.
proc input_check {port clock check edge} {
    global uncertainty
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set path_end [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
    if {[llength $path_end] != 1} {
        error "no $check path from $port ($edge) to $clock"
    }
    set slack [get_property $path_end slack]
    if {$check eq "setup"} {
        return [expr {[get_property [get_clocks $clock] period] - [dict get $uncertainty setup,$clock] - $slack}]
    }
    return [expr {-$slack - [dict get $uncertainty hold,$clock]}]
}

# Find each check value of the model
set handle [open $library.partial]
set lines [split [read $handle] "\n"]
close $handle
set checks {}
set index 0
foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
        set related ""
        set check ""
    } elseif {[regexp {related_pin : "(.+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {timing_type : } $line]} {
        set check ""
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\((\S+)\) \{$} $line -> edge template]} {
        if {$template ne "scalar"} {
            error "$pin has a $check table against $related, where a single value was expected"
        }
    } elseif {$check ne "" && [regexp {^\s*values\("([-0-9.]+)"\);$} $line -> model]} {
        lappend checks [list $index $pin $related $check $edge $model]
    }
    incr index
}
if {![llength $checks]} {
    error "no setup or hold arc found in $library.partial"
}

# Time each check with and without the derates
set delayed {}
set figures {}
foreach item $checks {
    lassign $item index pin related
    if {![dict exists $delayed $pin]} {
        set_input_delay 0 -clock [get_clocks $related] [get_ports $pin]
        dict set delayed $pin 1
    }
}
foreach derates {with without} {
    if {$derates eq "without"} {
        unset_timing_derate
    }
    foreach item $checks {
        lassign $item index pin related check edge
        dict set figures $derates $index [input_check $pin $related $check $edge]
    }
}

# Write the view with its supply pins
set largest 0.0
foreach item $checks {
    lassign $item index pin related check edge model
    set change [expr {[dict get $figures with $index] - [dict get $figures without $index]}]
    set largest [expr {max($largest, abs($change))}]
    regexp {^(\s*)} [lindex $lines $index] -> indent
    lset lines $index [format {%svalues("%.5f");} $indent [expr {$model + $change}]]
}
set lines [supply_pins $lines [set ${corner}_cell_lib]]
set handle [open $library w]
puts -nonewline $handle [join $lines "\n"]
close $handle
file delete $library.partial
puts [format "wrote %s with the derates in %d check values of %d inputs, the largest change %.3f ns" $library \
    [llength $checks] [dict size $delayed] $largest]
