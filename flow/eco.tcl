# Repair on the routed database
source flow/layout_common.tcl
source flow/clock_trunk.tcl
source flow/corner_parasitics.tcl
source flow/eco_common.tcl

load_stage $::env(STAGE_DIR)/10_detail_route.odb
set ::clock_tree_built 1
read_constraints_once constraints/gienah_efc_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/11_eco

# Read the routed wires' parasitics at both corners over placement estimates
# Repair estimates each net that it adds or changes from its pins' places and keeps the extracted wires of the
# rest. Read alone, the extraction left new nets without wire: one macro read path closed here at -0.016 ns behind
# a new sg13g2_buf_1 and read -0.199 ns once that net was routed and extracted.
estimate_parasitics -placement
read_corner_spefs $::env(STAGE_DIR)/10_detail_route.spef
slack_summary "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_checks_before.txt

# Record the layout before repair
record_layout

# Delay the early leaves of each clock tree
global_route -start_incremental
clock_figures ${reports}_clocks_before.txt
set leaf_nets [find_leaf_nets]
foreach clock {clk_core clk_fab clk_dl} {
    balance_leaves $clock $eco_skew_goal $clock_leaf_delays $clock_balance_rounds
}
clock_figures ${reports}_clocks.txt

# Repair slew, fanout, setup and hold, removing no buffer
# Removing a buffer makes the global router merge the routes of its two nets, and on a net whose route comes from
# the detailed wires it can find no segment at the buffer's pin and stops the stage (GRT-0703).
set limits [list -max_buffer_percent $repair_max_buffer_percent -max_utilization $repair_max_utilization]
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal {*}$limits
slack_summary "after setup"
repair_timing -hold -hold_margin $eco_hold_margin {*}$limits
slack_summary "after hold"

# Repair the scan paths with the test pins free
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$limits
read_constraints_once constraints/gienah_efc_func.sdc
slack_summary "after shift"
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin

# Repair hold again against the clocks as balanced
# The input delays follow each clock's mean arrival, which the leaf balancing above moved after the constraints
# were first read. One lane input missed hold by 2.5 ps in sign-off for that.
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $repair_max_buffer_percent \
    -max_utilization $repair_max_utilization
slack_summary "after hold again"

# Repair slew on placement estimates, with the test pins free
# A net that repair created has no extracted wire, so a buffer put on a long routed net looked able to drive the
# rest of it: one run left 0.94 ns at two macro data pins and 1.04 ns on a scan enable net.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin

# Delay the resets into their synchronizers
# In shift the tester drives each reset straight to its synchronizer flops, whose removal check at the fast corner
# needs more delay than the wire from the pin gives
foreach inst [$block getInsts] {
    if {![regexp {^u_(core|fab|dl)_reset\.stage} [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} {
        continue
    }
    set pin [$inst findITerm RESET_B]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $reset_delay_cell] [$inst getName]_reset_delay]
    set delayed [odb::dbNet_create $block [$inst getName]_reset_delayed]
    [$delay findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $delayed
    [$delay findITerm X] connect $delayed
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
}

# Buffer every output port that logic drives
# Setup repair can remove the port buffer, and sign-off wants a buffer between each switching port and logic. The
# new names carry no brackets, which the parasitics reader takes for a bus.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] ${name}_port_buffer]
    set inner [odb::dbNet_create $block ${name}_port_driver]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "buffered [$bterm getName]"
}

# Legalize the changes and drop their wires
# New clock nets above the leaves join the trunk. The changed nets are routed in the sessions that follow.
legalize_changes
lassign [find_trunk_nets] trunk leaves
puts "[assign_trunk_rule $trunk] new trunk nets"
drop_changed_wires
global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt
report_design_area
save_stage 11_eco_changed
