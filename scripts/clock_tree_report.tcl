# Clock tree measurement of one mode at one corner
source scripts/timing_session.tcl

set mode $::env(MODE)
set role $::env(CORNER)
set output $::env(OUTPUT)
open_corner $::env(ODB) $role
set parasitics [annotate [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]]
read_mode $::env(SDC)

# Keep the constraints as the timer holds them
write_sdc -no_timestamp -digits 4 [file rootname $output].sdc

# Write every pin of each tree with its slew, and the rising arrival at each sink
set handle [open $output.partial w]
puts $handle "# mode $mode corner [set ${role}_corner] parasitics $parasitics"
puts $handle "clock\tkind\tpin\tmaster\tnet\tslew_ns\tarrival_ns"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set tree [clock_tree $clock]
    set count 0
    foreach source [get_property $clock sources] {
        puts $handle [join [list $name port [get_full_name $source] port [get_full_name $source] \
            [get_property $source slew_max] ""] \t]
    }
    foreach item [concat [dict get $tree tree] [dict get $tree other] [dict get $tree sinks]] {
        lassign $item kind pin net
        set arrival ""
        if {$kind eq "sink"} {
            set arrival [get_property $pin arrival_max_rise]
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        puts $handle [join [list $name $kind [get_full_name $pin] $master $net \
            [get_property $pin slew_max] $arrival] \t]
        incr count
    }
    puts "$name: [llength [dict get $tree nets]] nets, [llength [dict get $tree sinks]] sinks, $count pins"
}
close $handle
file rename -force $output.partial $output
puts "wrote $output"
