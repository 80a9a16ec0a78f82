# GDS stream
source flow/common.tcl
source flow/layout_settings.tcl

# Merge the kit's cell and macro layouts into the final DEF with KLayout
set lefs [concat [list $tech_lef $cell_lef] [lmap master $macro_masters {macro_view $master lef}]]
set streams [concat [list $cell_gds] [lmap master $macro_masters {macro_view $master gds}]]
exec $::env(PYTHON) flow/stream_gds.py $::env(STAGE_DIR)/final.def $::env(STAGE_DIR)/final.gds $klayout_tech \
    $layer_map $design [join $lefs] [join $streams] >@ stdout 2>@ stderr
