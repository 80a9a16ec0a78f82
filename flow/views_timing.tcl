# Liberty view of one corner
source flow/layout_common.tcl

# Load one corner alone, because with several loaded the fast view takes the slow clock-to-output
set corner $::env(CORNER)
set corner_name [expr {$corner eq "slow" ? $slow_corner : $fast_corner}]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_name.lib
foreach master $macro_masters {
    read_liberty [lindex [glob $sram_dir/lib/${master}_${corner}_*.lib] 0]
}
read_db $::env(STAGE_DIR)/final.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints_once constraints/gienah_efc_func.sdc
read_spef $::env(VIEWS_DIR)/$design.spef

# Write the timing model
write_timing_model -library_name ${design}_$corner_name $::env(VIEWS_DIR)/${design}_$corner_name.lib
puts "wrote $::env(VIEWS_DIR)/${design}_$corner_name.lib"
