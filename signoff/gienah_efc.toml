include = "signoff/gienah_efc.limits.toml"
design = "design.json"

[files]
synth = "build/gienah_efc/1_synth.v"
odb = "build/gienah_efc/final.odb"
gds = "build/gienah_efc/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
