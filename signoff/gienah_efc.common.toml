# Gienah-EFC sign-off settings shared by release 1.1 and the counter clear ECO

# SRAM views from the kit, whose 1P Liberty gives the outputs a usable maximum capacitance
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Bus attributes that the register file does not decode
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "the register file ignores burst and protection attributes, the low bit of HTRANS and the write data bits that no register field holds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gienah_efc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gienah_efc_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops on the floorplan and stitched by location after global placement"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n", "rst_dl_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset directly in shift"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_dl_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-flop synchronizer of its domain"

# Configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.config_ack", "cfg_valid"]
reason = "request, acknowledge and configuration valid levels of the four-phase configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_settings"]
gated_by = ["u_regs.config_request"]
reason = "the held configuration changes only while request and acknowledge are low, and the core loads it after the synchronized request"

# Status snapshot
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snapshot_request", "u_regs.snapshot_ack"]
reason = "request and acknowledge levels of the snapshot handshake"

# Synthesis merges the core-alive level with lane 0's equal inject_started register, so the crossing goes by that name
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[0].u_lane.inject_started"]
reason = "the level that shows the fabric side that the core is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_index"]
gated_by = ["u_regs.snapshot_request"]
reason = "the snapshot index is held while the request is high, and the core takes the word after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_word"]
gated_by = ["u_regs.snapshot_ack"]
reason = "the snapshot word is stable while the acknowledge is high, and the bus side reads it after the synchronized acknowledge"

# Output queue handoff
[[crossing]]
scheme = "synchroniser"
from = ["u_out_queue.handed", "u_out_queue.held"]
reason = "handed and held levels of each queue bank, synchronized into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_out_queue.handoff_count", "u_out_queue.handoff_older"]
gated_by = ["u_out_queue.handed"]
reason = "the word counts and the older-bank level change only at a handover, and the downlink side copies them after the synchronized handed level"

# The two-port queue macros, written on clk_core and read on clk_dl, cross inside, where the check does not look.
# A bank is read only after its handed level has crossed, which the entries above cover.
