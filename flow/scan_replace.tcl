# Scan flop swap
source flow/common.tcl
source flow/scan.tcl

# Swap before the power grid, because scan_replace crashes on this kit once the grid is built
load_stage $::env(STAGE_DIR)/2_floorplan.odb constraints/gienah_efc_func.sdc
scan_swap [ord::get_db_block]

# Save, with the scan inputs open until the chains are stitched after global placement
report_design_area
save_stage 3_scan
