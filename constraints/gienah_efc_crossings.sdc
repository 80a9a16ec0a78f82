# Gienah-EFC clock crossings

# Every crossing is bounded by the core period, the shorter side of each of them, counted without clock latency.
# A level then reaches its synchronizer, and held data its capture register, within one core cycle, well ahead of
# the two synchronizer cycles that qualify it. Hold is not checked between clocks that have no phase relation.
# Levels are taken by their launching clock, because synthesis merges a level's register with any equal one.

# Configuration handshake, fabric to core
# Bound the configuration request level into its core synchronizer
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_fab] -to [get_cells u_regs.u_config_request_sync.stage1*]
# Skip hold on the configuration request level
set_false_path -hold -from [get_clocks clk_fab] -to [get_cells u_regs.u_config_request_sync.stage1*]
# Bound the held configuration, which the core loads only after the synchronized request
set_max_delay -ignore_clock_latency 7.142 -from [get_cells u_regs.held_settings*] -to [get_clocks clk_core]
# Skip hold on the held configuration, which changes only while request and acknowledge are both low
set_false_path -hold -from [get_cells u_regs.held_settings*] -to [get_clocks clk_core]

# Configuration handshake, core to fabric
# Bound the acknowledge, configuration valid and core alive levels into their fabric synchronizers
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_core] -to [get_cells {u_regs.u_config_ack_sync.stage1* u_regs.u_config_valid_sync.stage1* u_regs.u_core_alive_sync.stage1*}]
# Skip hold on the core's handshake levels
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_regs.u_config_ack_sync.stage1* u_regs.u_config_valid_sync.stage1* u_regs.u_core_alive_sync.stage1*}]

# Status snapshot, fabric to core
# Bound the snapshot request level into its core synchronizer
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_fab] -to [get_cells u_regs.u_snapshot_request_sync.stage1*]
# Skip hold on the snapshot request level
set_false_path -hold -from [get_clocks clk_fab] -to [get_cells u_regs.u_snapshot_request_sync.stage1*]
# Bound the snapshot index, which selects the status word only after the synchronized request
set_max_delay -ignore_clock_latency 7.142 -from [get_cells u_regs.snapshot_index*] -to [get_clocks clk_core]
# Skip hold on the snapshot index, which is held while the snapshot is in flight
set_false_path -hold -from [get_cells u_regs.snapshot_index*] -to [get_clocks clk_core]

# Status snapshot, core to fabric
# Bound the snapshot acknowledge level into its fabric synchronizer
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_core] -to [get_cells u_regs.u_snapshot_ack_sync.stage1*]
# Skip hold on the snapshot acknowledge level
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_regs.u_snapshot_ack_sync.stage1*]
# Bound the snapshot word, which the bus side reads only after the synchronized acknowledge
set_max_delay -ignore_clock_latency 7.142 -from [get_cells u_regs.snapshot_word*] -to [get_clocks clk_fab]
# Skip hold on the snapshot word, which is stable while the acknowledge is high
set_false_path -hold -from [get_cells u_regs.snapshot_word*] -to [get_clocks clk_fab]

# Output queue handoff, core to downlink
# Bound the handed levels into their downlink synchronizers
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_core] -to [get_cells u_out_queue.u_handed_sync.stage1*]
# Skip hold on the handed levels
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_out_queue.u_handed_sync.stage1*]
# Bound the 9-bit word counts and the older-bank level, which the downlink side reads only after a synchronized handed level
set_max_delay -ignore_clock_latency 7.142 -from [get_cells {u_out_queue.handoff_count* u_out_queue.handoff_older*}] -to [get_clocks clk_dl]
# Skip hold on the word counts and the older-bank level, which change only at a handover
set_false_path -hold -from [get_cells {u_out_queue.handoff_count* u_out_queue.handoff_older*}] -to [get_clocks clk_dl]

# Output queue handoff, downlink to core
# Bound the held levels into their core synchronizers
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_dl] -to [get_cells u_out_queue.u_held_sync.stage1*]
# Skip hold on the held levels
set_false_path -hold -from [get_clocks clk_dl] -to [get_cells u_out_queue.u_held_sync.stage1*]
