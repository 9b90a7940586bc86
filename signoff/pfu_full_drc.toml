# Base revision with the kit's extra DRC rules, run once with --only drc
include = ["signoff/pfu.limits.toml"]
name = "pfu-full-drc"
design = "design.json"
patience = 30

[vars]
layout = "build/flow/results/pfu/base"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pfu_func.sdc"]

[decks]
extra_rules = true
