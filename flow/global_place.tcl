# Global placement, scan stitching and spare cells
source flow/common.tcl
source flow/scan.tcl

load_stage $::env(STAGE_DIR)/4_pdn.odb constraints/gienah_efc_func.sdc
set_routing_layers -signal $signal_layers -clock $signal_layers

# Find the nets with thousands of loads, the scan enable and the resets, and leave clock nets to the clock tree
set block [ord::get_db_block]
set wide_nets {}
foreach net [$block getNets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]]} {
            set loads 0
            break
        }
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {[$net getSigType] eq "SIGNAL" && $loads >= $tree_min_loads} {
        lappend wide_nets $net
    }
}

# Place for wire length
global_placement -density $place_density -pad_left 1 -pad_right 1

# Stitch the chains by location
scan_stitch $block $::env(STAGE_DIR)/scan_chains.json

# Insert the spare cells
# Put them in now so that their flops join the scan enable and reset trees built next
source flow/spares.tcl

# Buffer the wide nets by location
# Build these trees here, between two placements, because the placer's repair takes many minutes on them
set tree_master [[ord::get_db] findMaster $tree_buffer]
foreach net $wide_nets {
    buffer_by_location $block $net $tree_master $tree_fanout
}

# Place again for timing, from the first placement
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -skip_initial_place

# Check that placement kept the spares where they were put
check_spares $::env(STAGE_DIR)/spares.json

# Read the constraints again, now that the scan ports reach their chains, and check them
read_constraints constraints/gienah_efc_func.sdc
check_constraints $::env(STAGE_DIR)/5_global_place_check_setup.txt
save_stage 5_global_place
