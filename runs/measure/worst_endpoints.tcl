# Worst setup endpoints by path class

# Path classes, first match wins
# Each entry is a class, the patterns of the launching pin (a register's output such as Q or A_DOUT) and those of
# the endpoint pin. A port is named as in the timing reports, with (in) or (out) after it.
set path_classes {
    {macro read}           {*.u_macro/?_DOUT*}
                           {u_bucket_store.capture*/D u_out_queue.skid_data*/D dl_data*/D}
    {decoder}              {u_bucket_store.capture*/Q u_bucket_store.read_select*/Q bucket_read_valid*/Q}
                           {u_merge.transport_*/D}
    {status snapshot}      {u_regs.snapshot_index*/Q u_regs.snapshot_word*/Q}
                           {*}
    {clock crossing}       {u_regs.held_settings*/Q u_out_queue.handoff_*/Q}
                           {*}
    {clock crossing}       {*}
                           {*_sync.stage1*/D}
    {macro write/address}  {*}
                           {*.u_macro/*}
    {lane input}           {{lane* (in)}}
                           {*}
    {port}                 {{* (in)}}
                           {*}
    {port}                 {*}
                           {{* (out)}}
    {merge select}         {u_merge.head*/Q}
                           {*}
    {throttle}             {u_throttle.*/Q}
                           {*}
    {packer}               {u_packer.*/Q}
                           {*}
    {lane}                 {g_lane*.u_lane.*/Q}
                           {g_lane*.u_lane.*/D}
    {other}                {*}
                           {*}
}

source scripts/timing_session.tcl

# Check the settings
foreach name {MODE ODB SPEF OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set mode $::env(MODE)
if {$mode ni {func shift}} {
    error "MODE must be func or shift, not '$mode'"
}
set output $::env(OUTPUT)

# Open the slow corner with its own parasitics and the mode's constraints
open_corner $::env(ODB) slow
if {[annotate $::env(SPEF)] ne "extracted"} {
    error "no parasitics read from $::env(SPEF)"
}
read_mode [list constraints/gienah_efc_$mode.sdc]

proc ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# Name a pin as the reports do
proc pin_label {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        return "$name ([expr {[get_property $pin direction] eq "input" ? "in" : "out"}])"
    }
    return $name
}

# Classify a path
proc path_class {from to} {
    foreach {class from_patterns to_patterns} $::path_classes {
        set from_match 0
        foreach pattern $from_patterns {
            if {[string match $pattern $from]} {
                set from_match 1
            }
        }
        foreach pattern $to_patterns {
            if {$from_match && [string match $pattern $to]} {
                return $class
            }
        }
    }
    error "no class for $from to $to"
}

# Find the clock arrival that launches a register output, or nothing for a port
proc launch_arrival {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    set found ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
            set found [get_property [$edge from_pin] arrival_max_$transition]
            break
        }
    }
    $edges finish
    if {$found eq ""} {
        error "no clock pin launches [get_full_name $pin]"
    }
    return $found
}

# Find the worst path of every endpoint
# Take the worst paths of each group, then keep the worst of each endpoint, because a pin can end paths of more
# than one group.
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]
puts "timing setup in $mode"
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
        dict set worst $endpoint [list $slack $path_end]
    }
}
set ranked [lrange [lsort -real -index 0 [dict values $worst]] 0 [expr {$count - 1}]]
if {[llength $ranked] < $count} {
    error "found [llength $ranked] constrained endpoints, fewer than $count"
}
puts "kept the worst $count of [dict size $worst] endpoints"

# Take what is needed from each path
# Keep plain values, because a later arrival query times the design again and frees the found paths.
set found {}
foreach item $ranked {
    lassign $item slack path_end
    set path [$path_end path]
    set start [$path start_path]
    set capture -
    if {![$path_end is_output_delay]} {
        set capture [ns [$path_end target_clk_delay]]
    }
    set check [expr {[$path_end is_path_delay] ? "max delay" : [$path_end check_role]}]
    lappend found [list [$start pin] [sta::time_sta_ui [$start arrival]] [$path pin] \
        [sta::time_sta_ui [$path arrival]] $check $slack $capture]
}

# Describe each path
# The launch column is the late clock arrival at the launching register's clock pin, and the capture column the
# early one at the capturing pin, as the check uses them. A port has no clock pin here, so its path runs from the
# port's arrival, after its external delay. The crossing bounds ignore clock latency, so their clock columns are
# given only for reference.
set rows {}
foreach item $found {
    lassign $item start_pin start_arrival end_pin arrival check slack capture
    set from [pin_label $start_pin]
    set to [pin_label $end_pin]
    set launch [launch_arrival $start_pin]
    if {$launch eq ""} {
        set data [expr {$arrival - $start_arrival}]
        set launch -
    } else {
        set data [expr {$arrival - $launch}]
        set launch [format %.3f $launch]
    }
    lappend rows [list $to $from $check [format %.3f $slack] $launch $capture [format %.3f $data] \
        [path_class $from $to]]
}

# Write the table
set handle [open $output.partial w]
puts $handle "# mode $mode corner $slow_corner parasitics [file tail $::env(SPEF)]"
puts $handle [join {endpoint startpoint check slack_ns launch_clock_ns capture_clock_ns data_path_ns class} \t]
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle
file rename -force $output.partial $output
puts "wrote $output"

# Summarize by class
set summary {}
foreach row $rows {
    set class [lindex $row end]
    set slack [lindex $row 3]
    if {![dict exists $summary $class]} {
        dict set summary $class [list 0 $slack]
    }
    lassign [dict get $summary $class] paths least
    dict set summary $class [list [incr paths] [expr {min($least, $slack)}]]
}
puts [format "%-20s %6s %10s" class paths "worst ns"]
dict for {class row} $summary {
    puts [format "%-20s %6d %10.3f" $class {*}$row]
}
