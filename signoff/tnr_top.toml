include = "signoff/tnr_top.limits.toml"
design = "designs/tnr_top.json"
patience = 4

[files]
synth = "build/tnr_top/synth.v"
def = "build/tnr_top/final.def"
gds = "build/tnr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tnr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tnr_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
