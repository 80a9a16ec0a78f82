# Fill and final database
source flow/layout_common.tcl
source flow/clock_trunk.tcl
source flow/corner_parasitics.tcl

load_stage $::env(STAGE_DIR)/11_eco.odb
set reports $::env(STAGE_DIR)/11_final

# Fill the rows
filler_placement $fill_cells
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
