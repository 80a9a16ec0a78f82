include = ["signoff/gienah_efc.limits.toml", "signoff/gienah_efc.common.toml"]
design = "eco/design.json"

[vars]
layout = "final"

[files]
synth = "build/gienah_efc_eco/1_synth.v"
odb = "build/gienah_efc_eco/$layout.odb"
gds = "build/gienah_efc_eco/final.gds"

# Release 1.1's routed database, rebuilt from the frozen files, is the start of the counter clear ECO
[frozen]
start = "build/gienah_efc/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The clock tree gains the flops of the clear bits, six of the held copy on leaves of its own gate and six of the
# working copy on ungated leaves of clk_fab; the ECO adds no other sink and removes none, and no base cell is dead
except = [
    "u_regs.held_settings[57]$_DFF_P_",
    "u_regs.held_settings[58]$_DFF_P_",
    "u_regs.held_settings[59]$_DFF_P_",
    "u_regs.held_settings[60]$_DFF_P_",
    "u_regs.held_settings[61]$_DFF_P_",
    "u_regs.held_settings[62]$_DFF_P_",
    "u_regs.work[57]$_DFF_PN0_",
    "u_regs.work[58]$_DFF_PN0_",
    "u_regs.work[59]$_DFF_PN0_",
    "u_regs.work[60]$_DFF_PN0_",
    "u_regs.work[61]$_DFF_PN0_",
    "u_regs.work[62]$_DFF_PN0_",
]
reason = "the ECO adds the held and working copies of the six clear bits as clock sinks on existing leaves"

# Targets of the ECO: the setup aim of release 1.1, no base cell moved or resized, about 300 cells added, and the
# drain figure of release 1.1
[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "bench_drain_cycles"
min = 1073
max = 1073
