# Functional clocks with on-chip variation alone

# Clocks
create_clock -name clk_core -period 7.142 [get_ports clk_core]
create_clock -name clk_fab -period 15.151 [get_ports clk_fab]
create_clock -name clk_dl -period 25.0 [get_ports clk_dl]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
# Derate cells and nets by the 5% on-chip variation only, leaving out the end-of-life aging on cell delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay
