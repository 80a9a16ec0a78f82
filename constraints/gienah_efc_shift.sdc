# Gienah-EFC scan shift mode

# Clocks
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_fab -period 50.0 [get_ports clk_fab]
create_clock -name clk_dl -period 50.0 [get_ports clk_dl]
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift on
# Hold the scan enable and test mode high, so every flop takes its scan input and the tester drives the resets directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/gienah_efc_environment.sdc

# Port budgets, 20 ns in and out on every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fab]
set downlink [at_mean_arrival clk_dl]
set arrival [dict create clk_core $core clk_fab $fabric clk_dl $downlink]

# Core ports and reset
set core_inputs [get_ports {lane*_valid lane*_data* lane*_eof tc_* rst_core_n}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 [get_ports lane*_ready]
set_output_delay {*}$core -min 0.0 [get_ports lane*_ready]

# Fabric ports and reset
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready rst_fab_n}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 20.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 20.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# Downlink ports and reset
set_input_delay {*}$downlink -max 20.0 [get_ports {dl_ready rst_dl_n}]
set_input_delay {*}$downlink -min 0.0 [get_ports {dl_ready rst_dl_n}]
set_output_delay {*}$downlink -max 20.0 [get_ports {dl_valid dl_data* dl_last}]
set_output_delay {*}$downlink -min 0.0 [get_ports {dl_valid dl_data* dl_last}]

# Scan chains, each on the clock of its own domain
foreach port [get_ports -quiet scan_in*] {
    set clock [chain_clock $port]
    if {$clock eq ""} continue
    set_input_delay {*}[dict get $arrival $clock] -max 20.0 $port
    set_input_delay {*}[dict get $arrival $clock] -min 0.0 $port
}
foreach port [get_ports -quiet scan_out*] {
    set clock [chain_clock $port]
    if {$clock eq ""} continue
    set_output_delay {*}[dict get $arrival $clock] -max 20.0 $port
    set_output_delay {*}[dict get $arrival $clock] -min 0.0 $port
}

source constraints/gienah_efc_crossings.sdc
