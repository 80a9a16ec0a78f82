# Trace of the leaf that clocks u_bucket_store.u_bank_1_1
source scripts/timing_session.tcl

set build build/gienah_efc
open_corner $build/final.odb slow
annotate $build/final_slow.spef
read_mode constraints/gienah_efc_func.sdc

proc um {value} {
    return [expr {$value / 1000.0}]
}

proc where {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Leaf net, its driver and the tap above it
set block [ord::get_db_block]
set net [$block findNet clknet_3_1__leaf_clk_core_lane_0_tap_3_clock]
set driver [[$net getFirstOutput] getInst]
lassign [where $driver] driver_x driver_y
set input [[$driver findITerm A] getNet]
puts [format "net %s driver %s (%s) at (%.1f, %.1f), input net %s" [$net getName] [$driver getName] \
    [[$driver getMaster] getName] $driver_x $driver_y [$input getName]]
set output_pin [get_pins [$driver getName]/X]
puts [format "driver output slew %.3f ns, arrival %.3f ns" [get_property $output_pin slew_max] \
    [get_property $output_pin arrival_max_rise]]

# Every load with its place, distance, slew and arrival
set worst 0.0
foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        lassign [where $inst] x y
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    puts [format "load %-48s %-34s (%.1f, %.1f) %.1f um slew %.3f ns arrival %.3f ns" \
        [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y \
        [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $slew [get_property $pin arrival_max_rise]]
}
puts [format "worst load slew %.3f ns" $worst]

# Routed wire by layer
set lengths {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
$iterator begin [$net getWire]
while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
        set segment [$shape cget -shape]
        if {[$segment isVia]} {
            dict incr lengths vias
            continue
        }
        set length [um [expr {max([$segment getDX], [$segment getDY]) - min([$segment getDX], [$segment getDY])}]]
        set layer [[$segment getTechLayer] getName]
        if {![dict exists $lengths $layer]} {
            dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
}
dict for {layer length} $lengths {
    puts [format "wire %s %s" $layer [expr {$layer eq "vias" ? $length : [format "%.1f um" $length]}]]
}

# Clock arrival at every macro clock pin of clk_core
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [get_pins [$inst getName]/A_CLK]
    set clock_net [[[$inst findITerm A_CLK] getNet] getName]
    puts [format "macro %-32s A_CLK arrival %.3f ns slew %.3f ns on %s" [$inst getName] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max] $clock_net]
}

# The capture flop of the worst setup path
set capture [$block findInst "u_bucket_store.capture\\\[146\\\]\$_DFF_PN0_"]
if {$capture eq "NULL"} {
    foreach inst [$block getInsts] {
        if {[string match "u_bucket_store.capture?146?*" [$inst getName]]} {
            set capture $inst
        }
    }
}
lassign [where $capture] x y
set clock_iterm [$capture findITerm CLK]
puts [format "capture %s at (%.1f, %.1f) on %s, CLK arrival %.3f ns" [$capture getName] $x $y \
    [[$clock_iterm getNet] getName] [get_property [get_pins [$capture getName]/CLK] arrival_max_rise]]
report_checks -path_delay max -to [get_pins [$capture getName]/D] -format full_clock_expanded -digits 3
