include = "signoff/tnr_top.limits.toml"
design = "designs/tnr_top.json"
patience = 4

# The partition's views, as its flow writes them
[vars]
ref_views = "build/tnr_ref/views"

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

[[macro]]
name = "tnr_ref"
lef = "$ref_views/tnr_ref.lef"
gds = "$ref_views/tnr_ref.gds"
lib = { slow = "$ref_views/tnr_ref_slow.lib", typical = "$ref_views/tnr_ref_typ.lib", fast = "$ref_views/tnr_ref_fast.lib" }

# Scan ports in functional mode, where they carry nothing: the share of the
# period that they have in shift (12 ns of 40)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.19]
output_ns = [0.0, 2.19]

# Scan of the top's own registers
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]",
         "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]"]
stage = "layout"
reason = "the top's four clk chains and its apb_clk chain are stitched by location after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test mode both reset pins bypass the synchronizers and clear the registers directly, and the tester holds them during shift"

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.acknowledge_toggle"]
stages = 3
reason = "request and acknowledge toggles of the APB bridge, each through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_address", "u_regs.held_write", "u_regs.held_write_data", "u_regs.u_register_file.read_data"]
reason = "address, write data and read data are held while the toggle that announces them crosses, and are taken only after its synchronizer"
