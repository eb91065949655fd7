# Checks of the top's design, the same in both outlines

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

# Two frames back to back at the fabric's read latency of 0.72 us, 108
# cycles at 150 MHz, which fail below 922 pixels per 1,000 cycles
[[extra_bench]]
top = "read_latency_tb"
files = ["model/tnr_model_pkg.sv", "tests/read_latency_tb.sv"]
plusargs = ["+read_latency=108"]

# A frame of 75 block rows and 1,200 lines without padding, three blocks
# wide, at the 4,800-byte stride of a 1920 x 1200 frame
[[extra_bench]]
top = "frame_1200_tb"
files = ["model/tnr_model_pkg.sv", "tests/frame_1200_tb.sv"]
plusargs = ["+read_latency=108"]

# Normalization over every divisor
[[extra_bench]]
top = "normalize_tb"
files = ["model/tnr_model_pkg.sv", "tests/normalize_tb.sv"]
plusargs = ["+seed=1"]

# Frame of 129 block rows, with the APB read data watched at every edge
[[extra_bench]]
top = "tall_frame_tb"
files = ["tests/tall_frame_tb.sv"]
plusargs = ["+read_latency=20"]

# Faults of the per-reference enable
# The default mutant draw seldom falls on the few lines of the enable, so
# each of them is damaged here, and the bench must catch it.

# Decode without word 19
[[fault]]
name = "decode_drops_reference_enable"
build = '''grep -q "| (word_address == 10'd19)" rtl/apb_regs.sv && sed -i "s/| (word_address == 10'd19)/| 1'b0/" rtl/apb_regs.sv'''
fails = "bench:run/test=registers"

# Decode on the wrong word
[[fault]]
name = "decode_lists_word_23"
build = '''grep -q "| (word_address == 10'd19)" rtl/apb_regs.sv && sed -i "s/| (word_address == 10'd19)/| (word_address == 10'd23)/" rtl/apb_regs.sv'''
fails = "bench:run/test=registers"

# Write enable on another address
[[fault]]
name = "write_enable_on_own_weight"
build = '''grep -q "(write_enable & (address == REFERENCE_ENABLE))" rtl/apb_register_file.sv && sed -i "s/(write_enable & (address == REFERENCE_ENABLE))/(write_enable \& (address == OWN_WEIGHT))/" rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# Reset value with bit 0 clear
[[fault]]
name = "reset_value_bit_0_clear"
build = '''grep -q "RESET_VALUE(4'hF)) u_reference_enable" rtl/apb_register_file.sv && sed -i "s/RESET_VALUE(4'hF)) u_reference_enable/RESET_VALUE(4'hE)) u_reference_enable/" rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# Write data bit 3 stuck high
[[fault]]
name = "write_data_bit_3_stuck_high"
build = '''sed -i "/u_reference_enable (/,/);/s/(write_data\[3:0\])/({1'b1, write_data[2:0]})/" rtl/apb_register_file.sv && grep -q "({1'b1, write_data\[2:0\]})" rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# Read-back bit 2 stuck low
[[fault]]
name = "read_back_bit_2_stuck_low"
build = '''grep -q "REFERENCE_ENABLE: read_value\[3:0\] = reference_enable;" rtl/apb_register_file.sv && sed -i "s/REFERENCE_ENABLE: read_value\[3:0\] = reference_enable;/REFERENCE_ENABLE: read_value[3:0] = reference_enable \& 4'b1011;/" rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# Working copy bit 1 stuck high
[[fault]]
name = "working_copy_bit_1_stuck_high"
build = '''grep -q "frame_reference_enable <= reference_enable;" rtl/top_frame.sv && sed -i "s/frame_reference_enable <= reference_enable;/frame_reference_enable <= reference_enable | 4'b0010;/" rtl/top_frame.sv'''
fails = "bench:run/test=frames"

# Working copy taken every cycle
[[fault]]
name = "working_copy_every_cycle"
build = '''grep -q "^    frame_reference_enable <= reference_enable;" rtl/top_frame.sv && sed -i -e "/^    frame_reference_enable <= reference_enable;/d" -e "s/^endmodule/  always_ff @(posedge clk) frame_reference_enable <= reference_enable;\n&/" rtl/top_frame.sv'''
fails = "bench:run/test=frames"

# Y mask stuck open
[[fault]]
name = "result_y_unmasked_for_reference_3"
build = '''grep -q "result_y\[18 \* frame +: 18\] <= res_y\[18 \* frame +: 18\] & {18{reference_enable\[frame\]}};" rtl/filter_sum.sv && sed -i "/result_y\[18 \* frame/s/{18{reference_enable\[frame\]}}/{18{reference_enable[frame] | (frame == 3)}}/" rtl/filter_sum.sv'''
fails = "bench:run/test=frames"

# C mask stuck open
[[fault]]
name = "result_c_unmasked_for_reference_2"
build = '''grep -q "result_c\[18 \* frame +: 18\] <= res_c\[18 \* frame +: 18\] & {18{reference_enable\[frame\]}};" rtl/filter_sum.sv && sed -i "/result_c\[18 \* frame/s/{18{reference_enable\[frame\]}}/{18{reference_enable[frame] | (frame == 2)}}/" rtl/filter_sum.sv'''
fails = "bench:run/test=frames"

# Weight mask stuck open
[[fault]]
name = "result_w_unmasked_for_reference_0"
build = '''grep -q "result_w\[8 \* frame +: 8\] <= res_w\[8 \* frame +: 8\] & {8{reference_enable\[frame\]}};" rtl/filter_sum.sv && sed -i "/result_w\[8 \* frame/s/{8{reference_enable\[frame\]}}/{8{reference_enable[frame] | (frame == 0)}}/" rtl/filter_sum.sv'''
fails = "bench:run/test=frames"

# Mask index reversed
[[fault]]
name = "result_mask_index_reversed"
build = '''grep -q "{18{reference_enable\[frame\]}}" rtl/filter_sum.sv && sed -i "s/reference_enable\[frame\]/reference_enable[3 - frame]/" rtl/filter_sum.sv'''
fails = "bench:run/test=frames"

# Faults of the frame start interrupt
# The default mutant draw seldom falls on the few lines of FRAME_START, so
# each of them is damaged here, and the registers run of the bench must
# catch it.

# Status never sets
[[fault]]
name = "frame_started_never_sets"
build = '''grep -q "| frame_copy;" rtl/apb_register_file.sv && sed -i "s/| frame_copy;/| 1'b0;/" rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# Clear ignored
[[fault]]
name = "frame_started_clear_ignored"
build = '''grep -q "(frame_started & ~(write_frame_start & write_data\[0\]))" rtl/apb_register_file.sv && sed -i "s/(frame_started & ~(write_frame_start & write_data\[0\]))/frame_started/" rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# Clear beats a set in its cycle
[[fault]]
name = "frame_started_clear_beats_set"
build = '''grep -q "frame_started <= (frame_started & ~(write_frame_start & write_data\[0\])) | frame_copy;" rtl/apb_register_file.sv && sed -i "s/frame_started <= (frame_started & ~(write_frame_start & write_data\[0\])) | frame_copy;/frame_started <= (frame_started | frame_copy) \& ~(write_frame_start \& write_data[0]);/" rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# Enable ignored
[[fault]]
name = "start_enable_ignored"
build = '''grep -q "| (frame_started & start_enable);" rtl/apb_register_file.sv && sed -i "s/| (frame_started & start_enable);/| frame_started;/" rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# irq without the new term
[[fault]]
name = "irq_lacks_frame_started"
build = '''grep -q " | (frame_started & start_enable);" rtl/apb_register_file.sv && sed -i "s/ | (frame_started & start_enable);/;/" rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# Address still unlisted
[[fault]]
name = "frame_start_address_unlisted"
build = '''grep -q "| (word_address == 10'd65);" rtl/apb_regs.sv && sed -i -e "s/| (word_address == 10'd65);/;/" -e "s/(word_address <= 10'd64))\$/(word_address <= 10'd64));/" rtl/apb_regs.sv'''
fails = "bench:run/test=registers"

# Enable in bit 4 of INT_ENABLE
# A fifth INT_ENABLE bit takes the place of START_ENABLE, while INT_ENABLE
# still reads back four bits.
[[fault]]
name = "int_enable_bit_4_enables_frame_started"
build = '''grep -q "(frame_started & start_enable)" rtl/apb_register_file.sv && sed -i -e "s/logic \[3:0\] int_enable;/logic [4:0] int_enable;/" -e "s/.WIDTH(4), .RESET_VALUE(4'h0)) u_int_enable/.WIDTH(5), .RESET_VALUE(5'h0)) u_int_enable/" -e "/u_int_enable (/,/);/s/(write_data\[3:0\])/(write_data[4:0])/" -e "s/|(int_status & int_enable)/|(int_status \& int_enable[3:0])/" -e "s/(frame_started & start_enable)/(frame_started \& int_enable[4])/" rtl/apb_register_file.sv'''
fails = "bench:run/test=registers"

# Outstanding bursts sized from the locked bench
# Cap the outstanding bursts at 20, as a tag FIFO of 20 entries would. Only
# the long read latency of the extra bench shows the throughput lost, and
# sign-off counts a failing run of an extra bench in no item that a passing
# run also has, so the simulation of that bench is this fault's test.
[[fault]]
name = "tag_fifo_20_bursts"
build = '''grep -q 'localparam int BURST_LIMIT = 44;' rtl/fetch_read_master.sv && sed -i 's/localparam int BURST_LIMIT = 44;/localparam int BURST_LIMIT = 20;/' rtl/fetch_read_master.sv && grep -q 'localparam int BURST_LIMIT = 20;' rtl/fetch_read_master.sv'''
command = "make -s -f tools/simulate.mk sim-four-state SIM_FILES=tests/read_latency.f SIM_DEFINES=FUNCTIONAL SIM_TOP=read_latency_tb SIM_PLUSARGS=+read_latency=108"
says = "pixels per kcycle is below 922"

# Outstanding bursts of Release 3.0
# The 32 bursts of Release 3.0 cover about 96 cycles of read latency, enough
# for 137 MHz but not for the 108 cycles of the same fabric at 150 MHz.
[[fault]]
name = "burst_limit_32"
build = '''grep -q 'localparam int BURST_LIMIT = 44;' rtl/fetch_read_master.sv && sed -i 's/localparam int BURST_LIMIT = 44;/localparam int BURST_LIMIT = 32;/' rtl/fetch_read_master.sv && grep -q 'localparam int BURST_LIMIT = 32;' rtl/fetch_read_master.sv'''
command = "make -s -f tools/simulate.mk sim-four-state SIM_FILES=tests/read_latency.f SIM_DEFINES=FUNCTIONAL SIM_TOP=read_latency_tb SIM_PLUSARGS=+read_latency=108"
says = "pixels per kcycle is below 922"

# One reciprocal table entry off by one
# Entry 600 serves the divisors 203, 406, 812 and 1,624 alone. Only the
# normalization bench is sure to reach it, so its simulation is this
# fault's test.
[[fault]]
name = "reciprocal_entry_600_off_by_one"
build = '''grep -q "assign table_value\[fraction\] = 11'((1 << 22) / (1024 + fraction));" rtl/filter_normalize.sv && sed -i "s|11'((1 << 22) / (1024 + fraction));|11'((1 << 22) / (1024 + fraction) + (fraction == 600 ? 1 : 0));|" rtl/filter_normalize.sv && grep -q "(fraction == 600 ? 1 : 0)" rtl/filter_normalize.sv'''
command = "make -s -f tools/simulate.mk sim-four-state SIM_FILES=tests/normalize.f SIM_DEFINES=FUNCTIONAL SIM_TOP=normalize_tb"
says = "normalize_tb: mismatch"

# Faults that only the tall frame bench shows
# The locked bench's pictures have fewer than 128 block rows, and it takes
# apb_prdata only with apb_pready, so the simulation of the tall frame bench
# is the test of both.
[[fault]]
name = "block_row_bit_7_low"
patch = "tests/faults/block_row_bit_7_low.patch"
command = "make -s -f tools/simulate.mk sim-four-state SIM_FILES=tests/tall_frame.f SIM_DEFINES=FUNCTIONAL SIM_TOP=tall_frame_tb"
says = "current block row 128 never read"

[[fault]]
name = "read_data_gate_test_high"
patch = "tests/faults/read_data_gate_test_high.patch"
command = "make -s -f tools/simulate.mk sim-four-state SIM_FILES=tests/tall_frame.f SIM_DEFINES=FUNCTIONAL SIM_TOP=tall_frame_tb"
says = "apb_prdata changed from"

# One partition deeper than the others
# The sum adds the four partitions' results of one pixel in one cycle, so a
# copy whose results come a cycle late spoils every filtered pixel.
[[fault]]
name = "partition_2_one_cycle_deeper"
patch = "tests/faults/partition_2_one_cycle_deeper.patch"
fails = "bench:run/test=workload"

# Fault that only the 1200-line frame shows
# Its lines run to 5.76 MB past a base, while the other benches stay within
# about 2 MB, so the simulation of the 1200-line frame bench is the test of a
# line offset cut at 4 MB.
[[fault]]
name = "line_offset_cut_at_4_mb"
build = '''grep -q "product <= {11'd0, clamp_line} \* {12'd0, line_stride};" rtl/fetch_address.sv && sed -i "s/product <= {11'd0, clamp_line} \* {12'd0, line_stride};/product <= {6'd0, 17'({11'd0, clamp_line} * {12'd0, line_stride})};/" rtl/fetch_address.sv && grep -q "product <= {6'd0, 17'(" rtl/fetch_address.sv'''
command = "make -s -f tools/simulate.mk sim-four-state SIM_FILES=tests/frame_1200.f SIM_DEFINES=FUNCTIONAL SIM_TOP=frame_1200_tb SIM_PLUSARGS=+read_latency=108"
says = "differ from the model"
