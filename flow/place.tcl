# Repair and detailed placement
source flow/common.tcl

load_stage $::env(STAGE_DIR)/5_global_place.odb constraints/gienah_efc_func.sdc
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin

# Repair the scan enable and test mode trees too
# Free them for a second pass, because repair leaves a net alone while case analysis holds it constant
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
read_constraints constraints/gienah_efc_func.sdc

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_spares $::env(STAGE_DIR)/spares.json

# Connect the supplies of the cells added since the grid, and check the grid with every cell placed
global_connect
check_supplies
check_power_grid -net VDD -error_file $::env(STAGE_DIR)/6_place_VDD.rpt
check_power_grid -net VSS -error_file $::env(STAGE_DIR)/6_place_VSS.rpt

# Report placed timing, where setup is worst at the slow corner
check_constraints $::env(STAGE_DIR)/6_place_func_check_setup.txt
estimate_parasitics -placement
set reports $::env(STAGE_DIR)/6_place
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 > ${reports}_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > ${reports}_endpoints.txt
report_worst_slack -max -digits 3 > ${reports}_summary.txt
report_tns -max -digits 3 >> ${reports}_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${reports}_summary.txt
report_design_area >> ${reports}_summary.txt
puts "instances [llength [[ord::get_db_block] getInsts]]"
puts [exec head -3 ${reports}_summary.txt]

save_stage 6_place
