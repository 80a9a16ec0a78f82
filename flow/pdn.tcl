# Power grid
source flow/common.tcl

load_stage $::env(STAGE_DIR)/3_scan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 stripes, which are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset \
    -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Metal5 over the macros
# Cross the macros' upright Metal4 straps with Metal5 and lift them to TopMetal1; Metal5 elsewhere stays for signals
define_pdn_grid -name macro_grid -macro -cells $macro_masters -grid_over_boundary -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# Check supplies
check_supplies
check_power_grid -net VDD -floorplanning -error_file $::env(STAGE_DIR)/4_pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(STAGE_DIR)/4_pdn_VSS.rpt

save_stage 4_pdn
