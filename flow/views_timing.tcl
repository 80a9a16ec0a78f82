# Liberty view of one corner
source flow/layout_common.tcl

# Load one corner alone, because with several loaded the fast view takes the slow clock-to-output
set corner $::env(CORNER)
set corner_name [set ${corner}_corner]
set views $::env(VIEWS_DIR)
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [macro_view $master lef]
}
read_liberty [set ${corner}_cell_lib]
foreach master $macro_masters {
    read_liberty [lindex [glob [file dirname [macro_view $master lib $slow_corner]]/${master}_${corner}_*.lib] 0]
}
read_db $::env(STAGE_DIR)/final.odb

# Take the driving cell off the clock ports
# The chip drives the clock ports with its own tree, and a driving cell here would count its delay into every arc of
# the model, so hold at the chip would read better than it is
set handle [open $views/${design}_func.sdc]
set lines [split [read $handle] "\n"]
close $handle
set clock_ports {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
        lappend clock_ports $port
    }
}
set kept {}
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
        puts "dropped the driving cell of $port"
        continue
    }
    lappend kept $line
}
if {[llength $kept] != [llength $lines] - [llength $clock_ports]} {
    error "expected a driving cell on each of the clock ports $clock_ports"
}
set model_sdc $::env(STAGE_DIR)/12_views_model_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle
source $model_sdc

# Read the parasitics after the loads, which a later set_load would leave untimed
read_spef $views/${design}_$corner_name.spef

# Write the timing model
write_timing_model -library_name ${design}_$corner_name $views/${design}_$corner_name.lib
puts "wrote $views/${design}_$corner_name.lib"
