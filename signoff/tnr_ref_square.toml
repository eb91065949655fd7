include = ["signoff/tnr_ref_square.limits.toml", "signoff/common/tnr_ref.toml"]
design = "designs/tnr_ref$grade.json"

# The 150 MHz grade by default; -D grade=_137 times the same layout and
# runs its workload at the 137 MHz grade's 7.299 ns
[vars]
grade = ""

[files]
synth = "build/tnr_ref_square/synth.v"
def = "build/tnr_ref_square/final.def"
gds = "build/tnr_ref_square/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/square/tnr_ref_func$grade.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/square/tnr_ref_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Port budgets, one set for all four placements of the square die; the
# functional constraints derive them from the top's worst placement. pix_run
# comes first, as a named entry after the general one could only leave the
# top more time. fill_credit gets 3.3 ns and the fill inputs 4.6 ns, as
# the square die's fetch stands far from the port groups.
[[timing.port]]
name = ["pix_run"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["fill_credit"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = ["pix_start", "pix_slot*", "pix_last_row*", "pix_y*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Period of the 150 MHz grade
[[goal]]
figure = "period_ns"
max = 6.667

# Hand-off views that are committed, against those that make views writes.
# The square product's views stand in folders of their own, which the
# standard partition's names do not reach.
[[rebuilt]]
committed = "views/square/tnr_ref_square_*.csv"
built = "build/handoff/square/tnr_ref_square/tnr_ref_square_*.csv"

[[rebuilt]]
committed = "views/square/tnr_ref_square_*.sdc"
built = "build/handoff/square/tnr_ref_square/tnr_ref_square_*.sdc"
