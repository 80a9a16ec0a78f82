# Hand-off views: netlist, LEF, SPEF and SDC
source flow/layout_common.tcl

load_stage $::env(STAGE_DIR)/final.odb
set ::clock_tree_built 1
read_constraints_once constraints/gienah_efc_func.sdc
set views $::env(VIEWS_DIR)

# Netlist without fill, and the abstract
write_verilog -remove_cells $fill_cells $views/$design.v
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Parasitics and constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/$design.spef
write_sdc -no_timestamp $views/${design}_func.sdc
puts "wrote the netlist, LEF, SPEF and SDC to $views"
