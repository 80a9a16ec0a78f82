# Routed parasitics at each corner, scaled as sign-off scales them
# Sign-off extracts with the same rules and writes the slow corner's capacitance at 1.12 times nominal and the fast
# corner's at 0.88 (the C_UNIT of its SPEF files). Read at nominal, setup closed at +0.153 ns in the flow and missed
# by 0.072 ns in sign-off (run release_f1305bd), on a path with long wires.
set corner_cap_scale {slow 1.12 fast 0.88}

# Write a copy of a SPEF for each corner with its capacitance unit scaled
proc write_corner_spefs {spef} {
    global corner_cap_scale
    set handle [open $spef]
    set text [read $handle]
    close $handle
    set unit [string first "\n*C_UNIT 1 PF\n" $text]
    if {$unit < 0} {
        error "$spef has no line '*C_UNIT 1 PF'"
    }
    dict for {corner scale} $corner_cap_scale {
        set scaled [file rootname $spef]_$corner.spef
        set handle [open $scaled w]
        puts -nonewline $handle [string replace $text $unit [expr {$unit + 13}] "\n*C_UNIT $scale PF\n"]
        close $handle
        puts "wrote $scaled, capacitance at $scale times nominal"
    }
}

# Read the scaled copies, each for its corner
proc read_corner_spefs {spef} {
    global corner_cap_scale
    write_corner_spefs $spef
    dict for {corner scale} $corner_cap_scale {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
        puts "read [file rootname $spef]_$corner.spef"
    }
}
