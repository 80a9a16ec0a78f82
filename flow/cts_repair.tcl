# Timing repair with the clock tree
source flow/layout_common.tcl

# Read the constraints again with the tree built, so that the port budgets count from the registers' mean arrival
load_stage $::env(STAGE_DIR)/7_cts.odb
set ::clock_tree_built 1
read_constraints_once constraints/gienah_efc_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
set reports $::env(STAGE_DIR)/8_repair

# Report the slack ahead of repair
slack_summary "before repair"

# Repair slew, capacitance and fanout
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin

# Repair setup, then hold at both corners
# The macros' DIN, BM and ADDR pins need about 1.2 ns of hold at the slow corner, which takes delay cells in the
# pin channels
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $repair_max_buffer_percent \
    -max_utilization $repair_max_utilization
slack_summary "after setup"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_max_buffer_percent \
    -max_utilization $repair_max_utilization
slack_summary "after hold"

# Repair hold on the shift paths too
# Free the scan enable and test mode for one more pass, because case analysis hides the chains' links in func
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_max_buffer_percent \
    -max_utilization $repair_max_utilization
read_constraints_once constraints/gienah_efc_func.sdc
slack_summary "after shift"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Report
estimate_parasitics -placement
slack_summary "legalized"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > ${reports}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > ${reports}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_checks.txt
report_design_area
save_stage 8_repair
