# Supply pins of a Liberty view

# Give a model of write_timing_model its supply pins, at the voltage of the corner's cell library
# The model writes VDD and VSS as plain inputs. Each becomes a pg_pin group in its place, and every signal pin and bus
# names them as its related supply pins. A pin line of any other form is an error, so that no pin is left unrelated.
proc supply_pins {lines cell_library} {
    # Read the corner's supply voltage
    set handle [open $cell_library]
    set text [read $handle]
    close $handle
    set found [regexp -all -inline -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text]
    if {[llength $found] != 2} {
        error "expected one nom_voltage in $cell_library, found [expr {[llength $found] / 2}]"
    }
    set voltage [lindex $found 1]

    # Edit the groups line by line
    set edited {}
    set supplies {}
    set maps 0
    set signals 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        set number [expr {$index + 1}]
        if {[regexp {pg_pin|voltage_map|related_power_pin|related_ground_pin} $line]} {
            error "line $number already names a supply: $line"
        }

        # Map the supplies after the nominal voltage
        if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;$} $line -> indent nominal]} {
            if {$nominal != $voltage} {
                error "the model's nom_voltage $nominal differs from $voltage in $cell_library"
            }
            lappend edited $line "${indent}voltage_map (VDD, $voltage);" "${indent}voltage_map (VSS, 0.0);"
            incr maps
            continue
        }

        # Pass every line but a pin, bus or bundle opening
        if {![regexp {^\s*(pin|bus|bundle)\M} $line]} {
            lappend edited $line
            continue
        }
        if {![regexp {^(\s*)(pin|bus|bundle)\("([^"]+)"\) \{$} $line -> indent group name]} {
            error "cannot read the group on line $number: $line"
        }

        # Find the direction among the group's first attributes
        set last [expr {$index + 1}]
        while {[regexp {^\s*\w+ : [^;{}]*;$} [lindex $lines $last]]
                && ![regexp {^\s*direction : } [lindex $lines $last]]} {
            incr last
        }
        if {![regexp {^(\s*)direction : (input|output|inout);$} [lindex $lines $last] -> inner direction]} {
            error "$group $name on line $number has no direction before: [lindex $lines $last]"
        }

        # Turn the supplies into pg_pin groups
        if {$name in {VDD VSS}} {
            set rest [lrange $lines $last [expr {$last + 2}]]
            if {$group ne "pin" || $direction ne "input" || $last != $index + 1
                    || ![regexp {^\s*capacitance : [0-9.]+;$} [lindex $rest 1]] || [lindex $rest 2] ne "$indent\}"} {
                error "$group $name on line $number holds more than a direction and a capacitance"
            }
            if {[dict exists $supplies $name]} {
                error "$name is written twice, again on line $number"
            }
            set type [expr {$name eq "VDD" ? "primary_power" : "primary_ground"}]
            lappend edited "${indent}pg_pin(\"$name\") \{" "${inner}pg_type : $type;" "${inner}voltage_name : $name;" \
                "$indent\}"
            dict set supplies $name $number
            incr index 3
            continue
        }

        # Relate each signal pin and bus to the supplies
        lappend edited {*}[lrange $lines $index $last] "${inner}related_power_pin : VDD;" \
            "${inner}related_ground_pin : VSS;"
        incr signals
        set index $last
    }

    # Check that the model had every part
    foreach name {VDD VSS} {
        if {![dict exists $supplies $name]} {
            error "the model has no pin group $name"
        }
    }
    if {$maps != 1} {
        error "expected one nom_voltage in the model, found $maps"
    }
    if {!$signals} {
        error "the model has no signal pin"
    }
    puts "made VDD ($voltage V) and VSS pg_pin groups and related $signals signal pins and buses to them"
    return $edited
}
