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

# The top-level bench is not an extra bench here. With it the partition
# catches no further mutant and reaches no further line or branch, while its
# twelve runs take about a minute against under a second for the six runs of
# the partition bench.

# Port budgets, one set for all four placements; the functional constraints
# derive them. pix_run comes first, as its budget leaves the top less time
# than the general entry does.
[[timing.port]]
name = ["pix_run"]
modes = ["func"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the partition's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer, and the tester holds rst_n during shift"
