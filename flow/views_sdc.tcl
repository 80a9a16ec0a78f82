# Hand-off constraints of one mode
source flow/layout_common.tcl

# Read the mode on the extracted layout and write it out whole
# The port budgets resolve here to a reference register pin near each clock's mean arrival at both corners, and the
# file that the timer writes sources nothing, so the chip reads it alone.
set mode $::env(MODE)
load_stage $::env(STAGE_DIR)/final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_DIR)/${design}_[set ${corner}_corner].spef
}
set ::clock_tree_built 1
read_constraints_once constraints/${design}_$mode.sdc
write_sdc -no_timestamp $::env(VIEWS_DIR)/${design}_$mode.sdc
puts "wrote $::env(VIEWS_DIR)/${design}_$mode.sdc"
