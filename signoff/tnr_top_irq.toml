include = "signoff/tnr_top.limits.toml"
design = "designs/tnr_top_irq.json"
patience = 4

# The RTL, model and bench are the copies that make irq-source patches. The
# partition is that of the main line, with its views.
[vars]
ref_views = "build/tnr_ref/views"

# Layout of the change
# make irq-synth writes synth.v, the synthesis of the patched RTL that the
# equivalence check compares with the changed layout. make irq-layout runs
# eco/frame_start/patch.tcl on the routed database of Release 2.1, routes
# the changed nets alone and writes start.def, the layout of Release 2.1
# that the change starts from, and final.def and final.gds, the changed
# layout, all in build/tnr_top_irq. The power feed points are those of the
# Release 2.1 die, which scripts/power_sources.py writes between its markers
# from the top's floorplan (--config signoff/tnr_top_irq.toml).
[files]
synth = "build/tnr_top_irq/synth.v"
def = "build/tnr_top_irq/final.def"
gds = "build/tnr_top_irq/final.gds"

# A change of the metal layers alone keeps every cell of Release 2.1 in its
# place, fill included, and its clock tree, whose sinks already hold the
# spare flip-flops
[frozen]
start = "build/tnr_top_irq/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "Release 2.2 is made on the spare cells of Release 2.1, so only wires and vias change"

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

# Power
# The chip's grid feeds each TopMetal2 strap of the top at the west and east
# die edges, 5 um in from the edge.
[power]
# Generated from the floorplan by scripts/power_sources.py: begin
sources.VDD = [
  ["TopMetal2", 5.00, 42.56], ["TopMetal2", 2718.04, 42.56], ["TopMetal2", 5.00, 92.56], ["TopMetal2", 2718.04, 92.56],
  ["TopMetal2", 5.00, 142.56], ["TopMetal2", 2718.04, 142.56], ["TopMetal2", 5.00, 192.56], ["TopMetal2", 2718.04, 192.56],
  ["TopMetal2", 5.00, 242.56], ["TopMetal2", 2718.04, 242.56], ["TopMetal2", 5.00, 292.56], ["TopMetal2", 2718.04, 292.56],
  ["TopMetal2", 5.00, 342.56], ["TopMetal2", 2718.04, 342.56], ["TopMetal2", 5.00, 392.56], ["TopMetal2", 2718.04, 392.56],
  ["TopMetal2", 5.00, 442.56], ["TopMetal2", 2718.04, 442.56], ["TopMetal2", 5.00, 492.56], ["TopMetal2", 2718.04, 492.56],
  ["TopMetal2", 5.00, 542.56], ["TopMetal2", 2718.04, 542.56], ["TopMetal2", 5.00, 592.56], ["TopMetal2", 2718.04, 592.56],
  ["TopMetal2", 5.00, 642.56], ["TopMetal2", 2718.04, 642.56], ["TopMetal2", 5.00, 692.56], ["TopMetal2", 2718.04, 692.56],
  ["TopMetal2", 5.00, 742.56], ["TopMetal2", 2718.04, 742.56], ["TopMetal2", 5.00, 792.56], ["TopMetal2", 2718.04, 792.56],
  ["TopMetal2", 5.00, 842.56], ["TopMetal2", 2718.04, 842.56], ["TopMetal2", 5.00, 892.56], ["TopMetal2", 2718.04, 892.56],
  ["TopMetal2", 5.00, 942.56], ["TopMetal2", 2718.04, 942.56], ["TopMetal2", 5.00, 992.56], ["TopMetal2", 2718.04, 992.56],
  ["TopMetal2", 5.00, 1042.56], ["TopMetal2", 2718.04, 1042.56], ["TopMetal2", 5.00, 1092.56], ["TopMetal2", 2718.04, 1092.56],
  ["TopMetal2", 5.00, 1142.56], ["TopMetal2", 2718.04, 1142.56], ["TopMetal2", 5.00, 1192.56], ["TopMetal2", 2718.04, 1192.56],
  ["TopMetal2", 5.00, 1242.56], ["TopMetal2", 2718.04, 1242.56], ["TopMetal2", 5.00, 1292.56], ["TopMetal2", 2718.04, 1292.56],
  ["TopMetal2", 5.00, 1342.56], ["TopMetal2", 2718.04, 1342.56], ["TopMetal2", 5.00, 1392.56], ["TopMetal2", 2718.04, 1392.56],
  ["TopMetal2", 5.00, 1442.56], ["TopMetal2", 2718.04, 1442.56], ["TopMetal2", 5.00, 1492.56], ["TopMetal2", 2718.04, 1492.56],
  ["TopMetal2", 5.00, 1542.56], ["TopMetal2", 2718.04, 1542.56], ["TopMetal2", 5.00, 1592.56], ["TopMetal2", 2718.04, 1592.56],
  ["TopMetal2", 5.00, 1642.56], ["TopMetal2", 2718.04, 1642.56], ["TopMetal2", 5.00, 1692.56], ["TopMetal2", 2718.04, 1692.56],
  ["TopMetal2", 5.00, 1742.56], ["TopMetal2", 2718.04, 1742.56], ["TopMetal2", 5.00, 1792.56], ["TopMetal2", 2718.04, 1792.56],
  ["TopMetal2", 5.00, 1842.56], ["TopMetal2", 2718.04, 1842.56], ["TopMetal2", 5.00, 1892.56], ["TopMetal2", 2718.04, 1892.56],
  ["TopMetal2", 5.00, 1942.56], ["TopMetal2", 2718.04, 1942.56], ["TopMetal2", 5.00, 1992.56], ["TopMetal2", 2718.04, 1992.56],
]
sources.VSS = [
  ["TopMetal2", 5.00, 17.56], ["TopMetal2", 2718.04, 17.56], ["TopMetal2", 5.00, 67.56], ["TopMetal2", 2718.04, 67.56],
  ["TopMetal2", 5.00, 117.56], ["TopMetal2", 2718.04, 117.56], ["TopMetal2", 5.00, 167.56], ["TopMetal2", 2718.04, 167.56],
  ["TopMetal2", 5.00, 217.56], ["TopMetal2", 2718.04, 217.56], ["TopMetal2", 5.00, 267.56], ["TopMetal2", 2718.04, 267.56],
  ["TopMetal2", 5.00, 317.56], ["TopMetal2", 2718.04, 317.56], ["TopMetal2", 5.00, 367.56], ["TopMetal2", 2718.04, 367.56],
  ["TopMetal2", 5.00, 417.56], ["TopMetal2", 2718.04, 417.56], ["TopMetal2", 5.00, 467.56], ["TopMetal2", 2718.04, 467.56],
  ["TopMetal2", 5.00, 517.56], ["TopMetal2", 2718.04, 517.56], ["TopMetal2", 5.00, 567.56], ["TopMetal2", 2718.04, 567.56],
  ["TopMetal2", 5.00, 617.56], ["TopMetal2", 2718.04, 617.56], ["TopMetal2", 5.00, 667.56], ["TopMetal2", 2718.04, 667.56],
  ["TopMetal2", 5.00, 717.56], ["TopMetal2", 2718.04, 717.56], ["TopMetal2", 5.00, 767.56], ["TopMetal2", 2718.04, 767.56],
  ["TopMetal2", 5.00, 817.56], ["TopMetal2", 2718.04, 817.56], ["TopMetal2", 5.00, 867.56], ["TopMetal2", 2718.04, 867.56],
  ["TopMetal2", 5.00, 917.56], ["TopMetal2", 2718.04, 917.56], ["TopMetal2", 5.00, 967.56], ["TopMetal2", 2718.04, 967.56],
  ["TopMetal2", 5.00, 1017.56], ["TopMetal2", 2718.04, 1017.56], ["TopMetal2", 5.00, 1067.56], ["TopMetal2", 2718.04, 1067.56],
  ["TopMetal2", 5.00, 1117.56], ["TopMetal2", 2718.04, 1117.56], ["TopMetal2", 5.00, 1167.56], ["TopMetal2", 2718.04, 1167.56],
  ["TopMetal2", 5.00, 1217.56], ["TopMetal2", 2718.04, 1217.56], ["TopMetal2", 5.00, 1267.56], ["TopMetal2", 2718.04, 1267.56],
  ["TopMetal2", 5.00, 1317.56], ["TopMetal2", 2718.04, 1317.56], ["TopMetal2", 5.00, 1367.56], ["TopMetal2", 2718.04, 1367.56],
  ["TopMetal2", 5.00, 1417.56], ["TopMetal2", 2718.04, 1417.56], ["TopMetal2", 5.00, 1467.56], ["TopMetal2", 2718.04, 1467.56],
  ["TopMetal2", 5.00, 1517.56], ["TopMetal2", 2718.04, 1517.56], ["TopMetal2", 5.00, 1567.56], ["TopMetal2", 2718.04, 1567.56],
  ["TopMetal2", 5.00, 1617.56], ["TopMetal2", 2718.04, 1617.56], ["TopMetal2", 5.00, 1667.56], ["TopMetal2", 2718.04, 1667.56],
  ["TopMetal2", 5.00, 1717.56], ["TopMetal2", 2718.04, 1717.56], ["TopMetal2", 5.00, 1767.56], ["TopMetal2", 2718.04, 1767.56],
  ["TopMetal2", 5.00, 1817.56], ["TopMetal2", 2718.04, 1817.56], ["TopMetal2", 5.00, 1867.56], ["TopMetal2", 2718.04, 1867.56],
  ["TopMetal2", 5.00, 1917.56], ["TopMetal2", 2718.04, 1917.56], ["TopMetal2", 5.00, 1967.56], ["TopMetal2", 2718.04, 1967.56],
]
# Generated from the floorplan by scripts/power_sources.py: end

# Area of Release 2.0, which the spare cells of Release 2.1 keep
[[goal]]
figure = "cell_area_um2"
max = 625000

[[goal]]
figure = "die_area_um2"
max = 5530000

# A change on spare cells adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch changes 34 nets, tie nets included. The routing holds every
# other net but those that the router must release beside a spare cell's
# pins, 12 on the Release 2.1 top (runs/tnr_top_irq/frame_start.rst), so the
# bound leaves room for 16
[[goal]]
figure = "nets_rerouted"
max = 50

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

# Workload at the read latency that the tag FIFO covers, on the patched bench
[[extra_bench]]
top = "read_latency_tb"
files = ["build/irq/source/model/tnr_model_pkg.sv", "build/irq/source/tb/tnr_tb.sv", "tests/read_latency_tb.sv"]
plusargs = ["+read_latency=96"]

# Faults of the frame start interrupt
# The default mutant draw seldom falls on the few lines of the change, so
# each of them is damaged here in the patched copy, and the registers run of
# the patched bench must catch it.

# Status never sets
[[fault]]
name = "frame_started_never_sets"
build = '''grep -q "| frame_copy;" build/irq/source/rtl/apb_register_file.sv && sed -i "s/| frame_copy;/| 1'b0;/" build/irq/source/rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# Clear ignored
[[fault]]
name = "frame_started_clear_ignored"
build = '''grep -q "(frame_started & ~(write_frame_start & write_data\[0\]))" build/irq/source/rtl/apb_register_file.sv && sed -i "s/(frame_started & ~(write_frame_start & write_data\[0\]))/frame_started/" build/irq/source/rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# Clear beats a set in its cycle
[[fault]]
name = "frame_started_clear_beats_set"
build = '''grep -q "frame_started <= (frame_started & ~(write_frame_start & write_data\[0\])) | frame_copy;" build/irq/source/rtl/apb_register_file.sv && sed -i "s/frame_started <= (frame_started & ~(write_frame_start & write_data\[0\])) | frame_copy;/frame_started <= (frame_started | frame_copy) \& ~(write_frame_start \& write_data[0]);/" build/irq/source/rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# Enable ignored
[[fault]]
name = "start_enable_ignored"
build = '''grep -q "| (frame_started & start_enable);" build/irq/source/rtl/apb_register_file.sv && sed -i "s/| (frame_started & start_enable);/| frame_started;/" build/irq/source/rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# irq without the new term
[[fault]]
name = "irq_lacks_frame_started"
build = '''grep -q " | (frame_started & start_enable);" build/irq/source/rtl/apb_register_file.sv && sed -i "s/ | (frame_started & start_enable);/;/" build/irq/source/rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# Address still unlisted
[[fault]]
name = "frame_start_address_unlisted"
build = '''grep -q "| (word_address == 10'd65);" build/irq/source/rtl/apb_regs.sv && sed -i -e "s/| (word_address == 10'd65);/;/" -e "s/(word_address <= 10'd64))\$/(word_address <= 10'd64));/" build/irq/source/rtl/apb_regs.sv'''
fails = "bench:run/test=registers"

# Enable in bit 4 of INT_ENABLE
# A fifth INT_ENABLE bit takes the place of START_ENABLE, while INT_ENABLE
# still reads back four bits.
[[fault]]
name = "int_enable_bit_4_enables_frame_started"
build = '''grep -q "(frame_started & start_enable)" build/irq/source/rtl/apb_register_file.sv && sed -i -e "s/logic \[3:0\] int_enable;/logic [4:0] int_enable;/" -e "s/.WIDTH(4), .RESET_VALUE(4'h0)) u_int_enable/.WIDTH(5), .RESET_VALUE(5'h0)) u_int_enable/" -e "/u_int_enable (/,/);/s/(write_data\[3:0\])/(write_data[4:0])/" -e "s/|(int_status & int_enable)/|(int_status \& int_enable[3:0])/" -e "s/(frame_started & start_enable)/(frame_started \& int_enable[4])/" build/irq/source/rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# Hand-off views of the changed top that are committed, against those that
# make irq-views writes
[[rebuilt]]
committed = "views/tnr_top_irq_*.csv"
built = "build/handoff/tnr_top_irq/tnr_top_irq_*.csv"

[[rebuilt]]
committed = "views/tnr_top_irq_*.sdc"
built = "build/handoff/tnr_top_irq/tnr_top_irq_*.sdc"
