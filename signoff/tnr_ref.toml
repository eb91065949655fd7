include = "signoff/tnr_ref.limits.toml"
design = "designs/tnr_ref.json"

[files]
synth = "build/tnr_ref/synth.v"
def = "build/tnr_ref/final.def"
gds = "build/tnr_ref/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tnr_ref_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tnr_ref_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
