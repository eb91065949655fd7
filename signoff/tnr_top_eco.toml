include = "signoff/tnr_top.limits.toml"
design = "designs/tnr_top_eco.json"
patience = 4

# The RTL, model and bench are the copies that make eco-source patches.
# The partition is that of Release 1.0, with its views.
[vars]
ref_views = "build/tnr_ref/views"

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

# Constant outputs
[[allow]]
what = "constant_output"
names = ["wr_awaddr[0]", "wr_awaddr[1]", "wr_awaddr[2]", "wr_awaddr[3]"]
reason = "every write burst starts on a 16-byte boundary, so the low four address bits are always 0"

[[allow]]
what = "constant_output"
names = ["wr_awlen[2]", "wr_awlen[3]", "wr_awlen[4]", "wr_awlen[5]", "wr_awlen[6]", "wr_awlen[7]"]
reason = "a write burst has at most three beats, so its length field is 0, 1 or 2"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses, and the APB slave ignores the two low address bits"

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

# Mutants
# The modules that Release 1.1 leaves as they are, each with the modules
# inside it, hold no mutant here, so that the draw falls on the modules that
# the change edits.

[[mutants.keep]]
module = "tnr_ref"
reason = "the partition of Release 1.0, with the units inside it, whose own configuration and the released top's draw its mutants"

[[mutants.keep]]
module = "top_fetch"
reason = "unchanged by Release 1.1, with the fetch units inside it; the released top's configuration draws its mutants"

[[mutants.keep]]
module = "filter_own"
reason = "unchanged by Release 1.1; the released top's configuration draws its mutants"

[[mutants.keep]]
module = "filter_start"
reason = "unchanged by Release 1.1; the released top's configuration draws its mutants"

[[mutants.keep]]
module = "filter_normalize"
reason = "unchanged by Release 1.1; the released top's configuration draws its mutants"

[[mutants.keep]]
module = "filter_pack"
reason = "unchanged by Release 1.1; the released top's configuration draws its mutants"

[[mutants.keep]]
module = "filter_write"
reason = "unchanged by Release 1.1; the released top's configuration draws its mutants"

[[mutants.keep]]
module = "apb_toggle_sync"
reason = "unchanged by Release 1.1; the released top's configuration draws its mutants"

[[mutants.keep]]
module = "bit_sync"
reason = "unchanged by Release 1.1; the released top's configuration draws its mutants"

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged by Release 1.1; the released top's configuration draws its mutants"

[[mutants.keep]]
module = "clock_gate"
reason = "unchanged by Release 1.1; the released top's configuration draws its mutants"
