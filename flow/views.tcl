# Hand-off views: netlists, abstract and parasitics
source flow/layout_common.tcl
source flow/corner_parasitics.tcl

load_stage $::env(STAGE_DIR)/final.odb
set views $::env(VIEWS_DIR)

# Write the netlists
# The chip's LVS compares every cell, fill included, so the netlist with supply pins keeps them all
write_verilog -remove_cells $fill_cells $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pg.v

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Extract and write one SPEF a corner
# Sign-off extracts once with the kit's rules and via resistances from the technology LEF, then scales capacitance to
# 1.12 times nominal at the slow corner and 0.88 at the fast one. The copies here carry the same scale in C_UNIT.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
set nominal $::env(STAGE_DIR)/12_views.spef
write_spef $nominal
write_corner_spefs $nominal
foreach corner {slow fast} {
    set corner_name [set ${corner}_corner]
    file rename -force [file rootname $nominal]_$corner.spef $views/${design}_$corner_name.spef
    puts "wrote $views/${design}_$corner_name.spef"
}
