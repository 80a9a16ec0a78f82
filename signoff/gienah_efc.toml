include = ["signoff/gienah_efc.limits.toml", "signoff/gienah_efc.common.toml"]
design = "design.json"

[vars]
layout = "final"

[files]
synth = "build/gienah_efc/1_synth.v"
odb = "build/gienah_efc/$layout.odb"
gds = "build/gienah_efc/final.gds"
