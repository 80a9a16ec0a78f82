# Macro clock attach of run release_3bd71d1, replayed from its placed database
# Run it from a checkout of commit 86a767f, whose clock tree stage still hung each macro on a shared leaf
source flow/layout_common.tcl
set_thread_count 4
set ::env(STAGE_DIR) build/gienah_efc

# Run the clock tree stage up to the macro attach
set handle [open flow/cts.tcl]
set text [read $handle]
close $handle
set text [string map {"source flow/layout_common.tcl" ""} $text]
set cut [string first "foreach \{inst pin clock\} \$macro_pins" $text]
uplevel #0 [string range $text 0 [expr {$cut - 1}]]

# Report the leaves that attach_macro weighs for each bucket macro
foreach {inst pin clock} $macro_pins {
    if {![string match u_bucket_store.* [$inst getName]]} {
        continue
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts [format "%s/%s at (%.1f, %.1f)" [$inst getName] [[$pin getMTerm] getName] [microns $pin_x] [microns $pin_y]]
    set own {}
    foreach register [macro_registers $inst] {
        lappend own [[$register findITerm CLK] getNet]
    }
    set own [lsort -unique $own]
    set full 0
    set gated 0
    foreach net $own {
        set loads [expr {[llength [$net getITerms]] - 1}]
        set source [clock_source $net]
        lassign [center_of [[$net getFirstOutput] getInst]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        incr full [expr {$loads >= $clock_fanout}]
        incr gated [lindex $source 1]
        puts [format "    own leaf %-52s loads %d %s %.1f um" [$net getName] $loads \
            [expr {[lindex $source 1] ? "gated" : "ungated"}] [microns $distance]]
    }
    puts "    [llength [macro_registers $inst]] registers on [llength $own] leaves, $gated gated, $full full"
    set room {}
    foreach net $::leaf_nets {
        if {[llength [$net getITerms]] - 1 >= $clock_fanout || [clock_source $net] ne [list $clock 0]} {
            continue
        }
        lassign [center_of [[$net getFirstOutput] getInst]] x y
        lappend room [list [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] [$net getName] \
            [expr {[llength [$net getITerms]] - 1}]]
    }
    foreach entry [lrange [lsort -real -index 0 $room] 0 4] {
        lassign $entry distance name loads
        puts [format "    ungated leaf with room %-40s loads %d %.1f um" $name $loads $distance]
    }
}

# Attach as the stage does
foreach {inst pin clock} $macro_pins {
    attach_macro $inst $pin $clock
}
