include = "signoff/klodzko.limits.toml"
name = "klodzko-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/klodzko/1_synth.v"
odb = "build/klodzko-$variant/6_final.odb"
gds = "build/klodzko-$variant/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/klodzko_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/klodzko_shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
