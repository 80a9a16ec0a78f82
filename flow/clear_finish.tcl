# Final database of the counter clear ECO
source flow/layout_common.tcl
source flow/clock_trunk.tcl
source flow/corner_parasitics.tcl

source flow/clear_common.tcl

load_stage $::env(STAGE_DIR)/12_clear.odb
set reports $::env(STAGE_DIR)/12_final

# Put back every fill cell of release 1.1 that no new cell covers, and fill beside the new cells
set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
        lappend new_cells $inst
    }
}
puts "[llength $new_cells] cells added by the ECO, its repair and its antenna diodes"
read_fill $::env(STAGE_DIR)/12_clear_fill.tsv
restore_fill $new_cells ECO_FILL_
global_connect
check_placement -verbose
check_supplies

# Save the database and DEF before extraction, which drops the router's patches
save_stage final
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v

# Extract and report timing at both corners
set ::clock_tree_built 1
read_constraints_once constraints/gienah_efc_func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(STAGE_DIR)/final.spef
read_corner_spefs $::env(STAGE_DIR)/final.spef
slack_summary final
clock_figures ${reports}_clocks.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > ${reports}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > ${reports}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_checks.txt
report_design_area
