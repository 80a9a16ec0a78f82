# Slew repair on the extracted ECO wires
source flow/layout_common.tcl
source flow/clock_trunk.tcl
source flow/corner_parasitics.tcl
source flow/eco_common.tcl

load_stage $::env(STAGE_DIR)/11_eco_repair.odb
set ::clock_tree_built 1
read_constraints_once constraints/gienah_efc_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set reports $::env(STAGE_DIR)/11_eco_slew

# Read the repaired wires' parasitics at both corners
# The repair before this one buffered nets whose new pieces had no extracted wire yet, and judged them on placement
# estimates. One scan enable net read 0.62 ns there and 1.02 ns in sign-off.
read_corner_spefs $::env(STAGE_DIR)/11_eco_repair.spef
slack_summary "repaired"
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_checks_before.txt
report_check_types -max_slew -violators > ${reports}_slew_before.txt
record_layout

# Repair slew and capacitance with the test pins free
global_route -start_incremental
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin

# Give every buffer that the repair added a drive of 4
# The repair judges the nets that it creates here on wire load models, because they have no extracted wire, and
# picks the smallest buffer. One run left a buf_1 driving two bucket macro data pins at 0.649 ns against
# their 0.595 ns, which only sign-off saw.
set repair_buffer_cell sg13g2_buf_4
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before [$inst getName]] && [regexp {^sg13g2_buf_[12]$} $master]} {
        $inst swapMaster [[ord::get_db] findMaster $repair_buffer_cell]
        puts "sized [$inst getName] from $master to $repair_buffer_cell"
    }
}

# Upsize cells on setup paths, on the extracted wires
# Sizing alone leaves every wire as extracted. It comes after the slew repair, which stopped on the stale global
# routes of the sized cells' nets when it came first (RSZ-0074).
read_constraints_once constraints/gienah_efc_func.sdc
repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup,swap \
    -max_buffer_percent $repair_max_buffer_percent -max_utilization $repair_max_utilization
slack_summary "after sizing"

# Repair hold again
# The slew repair can size a hold delay cell up to a buffer. One run lost 0.3 ns at an output queue data pin that
# way and left it at -0.211 ns.
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $repair_max_buffer_percent \
    -max_utilization $repair_max_utilization
slack_summary "after hold"
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer each pin still over its slew limit
# Repair reports but leaves alone a net whose wire is extracted rather than estimated, and once it has looked at
# such a net the session no longer sees the miss, so the pins are taken from the reports before repair too. A hold
# buffer below an output queue bank kept 0.67 ns at a data pin on the bank's far edge, against the macro's own
# 0.60 ns: a buffer beside the pin takes the long wire, whose end then only has to meet the 0.8 ns limit. A flop
# in lane 0's rows drove 530 um of wire to lane 1's channel and kept 0.82 ns at its own output: a strong buffer
# beside the driver takes the whole net.
set slew_buffer_cell sg13g2_buf_4
set slew_driver_cell sg13g2_buf_8
report_check_types -max_slew -violators > ${reports}_slew_left.txt
set violators {}
foreach report [list ${reports}_slew_before.txt ${reports}_slew_left.txt] {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            dict set violators $name 1
        }
    }
    close $handle
}
set block [ord::get_db_block]
proc violator_pin {block name} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
        error "no instance for slew violator $name"
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}
proc unchanged {net} {
    set name [$net getName]
    return [expr {[dict exists $::nets_before $name] && [dict get $::nets_before $name] eq [net_signature $net]}]
}

# Buffer the drivers first
set buffered {}
foreach name [dict keys $violators] {
    set pin [violator_pin $block $name]
    set net [$pin getNet]
    if {[$pin isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" || ![unchanged $net]} {
        continue
    }
    set label [string map {[ _ ] {} . _ / _ $ _ \\ {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $slew_driver_cell] ${label}_slew_driver]
    set output [odb::dbNet_create $block ${label}_slew_net]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set buffered [$net getName] 1
    puts "buffered the driver [$pin getName] of [$net getName]"
}

# Then the loads
foreach name [dict keys $violators] {
    set pin [violator_pin $block $name]
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL" || ![unchanged $net] || [dict exists $buffered [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $violators [string map {\\ {}} [$driver getName]]]} {
        continue
    }
    set label [string map {[ _ ] {} . _ / _ $ _ \\ {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $slew_buffer_cell] ${label}_slew_buffer]
    set stub [odb::dbNet_create $block ${label}_slew_stub]
    $pin disconnect
    $pin connect $stub
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "buffered [$pin getName] on [$net getName]"
}
read_constraints_once constraints/gienah_efc_func.sdc
slack_summary "after slew"

# Legalize the changes and drop their wires
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        incr touched
    }
}
puts "$touched cells added or resized"
if {$touched > 0} {
    legalize_changes
    lassign [find_trunk_nets] trunk leaves
    puts "[assign_trunk_rule $trunk] new trunk nets"
    drop_changed_wires
    global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt
}
report_design_area
save_stage 11_eco_slew_changed
