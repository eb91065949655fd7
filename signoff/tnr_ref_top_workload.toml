# Reference partition on the top's workload
#
# The partition's own layout and limits, with the top-level bench as its
# bench: power is that of u_ref0 on the top's first run. It serves the one
# cross-check of the partition's power against its own sign-off run, and is
# run with --only power.
include = "signoff/tnr_ref.limits.toml"
design = "designs/tnr_ref_top_workload.json"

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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
