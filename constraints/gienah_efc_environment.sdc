# Gienah-EFC drivers, loads and derates

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fab clk_dl}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# End-of-life derates
# Derate cell delays by 5% on-chip variation plus 5% aging late and 5% early, and nets by 5% both ways, at every corner
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay

# Design rules
set_max_transition 0.8 [current_design]
set_max_transition 0.4 -clock_path [all_clocks]
set_max_fanout 8 [current_design]

# Clock of a scan port
# Return the clock of the flop that a scan port feeds or is fed by, or nothing before the chains are stitched. The
# register names of each clock are gathered once, because every scan port asks.
proc chain_clock {port} {
    if {![info exists ::chain_clock_of]} {
        set ::chain_clock_of [dict create]
        foreach clock {clk_core clk_fab clk_dl} {
            foreach register [all_registers -clock $clock -cells] {
                dict set ::chain_clock_of [get_full_name $register] $clock
            }
        }
    }
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -flat -only_cells -levels 40]
    } else {
        set cells [get_fanin -to $port -flat -only_cells -levels 40]
    }
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $::chain_clock_of $name]} {
            return [dict get $::chain_clock_of $name]
        }
    }
    return ""
}
