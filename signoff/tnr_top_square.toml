include = ["signoff/tnr_top_square.limits.toml", "signoff/common/tnr_top.toml"]
design = "designs/tnr_top$grade.json"
patience = 4

# The partition's views, as its flow writes them, and its sign-off report,
# whose power counts for each copy. The 150 MHz grade by default; -D
# grade=_137 times the same layout and runs its workload at the 137 MHz
# grade's 7.299 ns, with the partition's report of that grade.
[vars]
ref_views = "build/tnr_ref_square/views"
ref_report = "build/signoff/tnr_ref_square/report.json"
grade = ""

[files]
synth = "build/tnr_top_square/synth.v"
def = "build/tnr_top_square/final.def"
gds = "build/tnr_top_square/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tnr_top_func$grade.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tnr_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "tnr_ref"
lef = "$ref_views/tnr_ref_square.lef"
gds = "$ref_views/tnr_ref_square.gds"
lib = { slow = "$ref_views/tnr_ref_square_slow.lib", typical = "$ref_views/tnr_ref_square_typ.lib", fast = "$ref_views/tnr_ref_square_fast.lib" }
report = "$ref_report"

# Power
# The chip's grid feeds each TopMetal2 strap of the top at the west and east
# die edges, 5 um in from the edge. The points move with the die, so they are
# written from the floorplan by make power-sources LEVEL=tnr_top_square.
[power]
# Generated from the floorplan by scripts/power_sources.py: begin
sources.VDD = [
  ["TopMetal2", 5.00, 42.56], ["TopMetal2", 2304.28, 42.56], ["TopMetal2", 5.00, 92.56], ["TopMetal2", 2304.28, 92.56],
  ["TopMetal2", 5.00, 142.56], ["TopMetal2", 2304.28, 142.56], ["TopMetal2", 5.00, 192.56], ["TopMetal2", 2304.28, 192.56],
  ["TopMetal2", 5.00, 242.56], ["TopMetal2", 2304.28, 242.56], ["TopMetal2", 5.00, 292.56], ["TopMetal2", 2304.28, 292.56],
  ["TopMetal2", 5.00, 342.56], ["TopMetal2", 2304.28, 342.56], ["TopMetal2", 5.00, 392.56], ["TopMetal2", 2304.28, 392.56],
  ["TopMetal2", 5.00, 442.56], ["TopMetal2", 2304.28, 442.56], ["TopMetal2", 5.00, 492.56], ["TopMetal2", 2304.28, 492.56],
  ["TopMetal2", 5.00, 542.56], ["TopMetal2", 2304.28, 542.56], ["TopMetal2", 5.00, 592.56], ["TopMetal2", 2304.28, 592.56],
  ["TopMetal2", 5.00, 642.56], ["TopMetal2", 2304.28, 642.56], ["TopMetal2", 5.00, 692.56], ["TopMetal2", 2304.28, 692.56],
  ["TopMetal2", 5.00, 742.56], ["TopMetal2", 2304.28, 742.56], ["TopMetal2", 5.00, 792.56], ["TopMetal2", 2304.28, 792.56],
  ["TopMetal2", 5.00, 842.56], ["TopMetal2", 2304.28, 842.56], ["TopMetal2", 5.00, 892.56], ["TopMetal2", 2304.28, 892.56],
  ["TopMetal2", 5.00, 942.56], ["TopMetal2", 2304.28, 942.56], ["TopMetal2", 5.00, 992.56], ["TopMetal2", 2304.28, 992.56],
  ["TopMetal2", 5.00, 1042.56], ["TopMetal2", 2304.28, 1042.56], ["TopMetal2", 5.00, 1092.56], ["TopMetal2", 2304.28, 1092.56],
  ["TopMetal2", 5.00, 1142.56], ["TopMetal2", 2304.28, 1142.56], ["TopMetal2", 5.00, 1192.56], ["TopMetal2", 2304.28, 1192.56],
  ["TopMetal2", 5.00, 1242.56], ["TopMetal2", 2304.28, 1242.56], ["TopMetal2", 5.00, 1292.56], ["TopMetal2", 2304.28, 1292.56],
  ["TopMetal2", 5.00, 1342.56], ["TopMetal2", 2304.28, 1342.56], ["TopMetal2", 5.00, 1392.56], ["TopMetal2", 2304.28, 1392.56],
  ["TopMetal2", 5.00, 1442.56], ["TopMetal2", 2304.28, 1442.56], ["TopMetal2", 5.00, 1492.56], ["TopMetal2", 2304.28, 1492.56],
  ["TopMetal2", 5.00, 1542.56], ["TopMetal2", 2304.28, 1542.56], ["TopMetal2", 5.00, 1592.56], ["TopMetal2", 2304.28, 1592.56],
  ["TopMetal2", 5.00, 1642.56], ["TopMetal2", 2304.28, 1642.56], ["TopMetal2", 5.00, 1692.56], ["TopMetal2", 2304.28, 1692.56],
  ["TopMetal2", 5.00, 1742.56], ["TopMetal2", 2304.28, 1742.56], ["TopMetal2", 5.00, 1792.56], ["TopMetal2", 2304.28, 1792.56],
  ["TopMetal2", 5.00, 1842.56], ["TopMetal2", 2304.28, 1842.56], ["TopMetal2", 5.00, 1892.56], ["TopMetal2", 2304.28, 1892.56],
  ["TopMetal2", 5.00, 1942.56], ["TopMetal2", 2304.28, 1942.56], ["TopMetal2", 5.00, 1992.56], ["TopMetal2", 2304.28, 1992.56],
  ["TopMetal2", 5.00, 2042.56], ["TopMetal2", 2304.28, 2042.56], ["TopMetal2", 5.00, 2092.56], ["TopMetal2", 2304.28, 2092.56],
  ["TopMetal2", 5.00, 2142.56], ["TopMetal2", 2304.28, 2142.56], ["TopMetal2", 5.00, 2192.56], ["TopMetal2", 2304.28, 2192.56],
  ["TopMetal2", 5.00, 2242.56], ["TopMetal2", 2304.28, 2242.56], ["TopMetal2", 5.00, 2292.56], ["TopMetal2", 2304.28, 2292.56],
  ["TopMetal2", 5.00, 2342.56], ["TopMetal2", 2304.28, 2342.56],
]
sources.VSS = [
  ["TopMetal2", 5.00, 17.56], ["TopMetal2", 2304.28, 17.56], ["TopMetal2", 5.00, 67.56], ["TopMetal2", 2304.28, 67.56],
  ["TopMetal2", 5.00, 117.56], ["TopMetal2", 2304.28, 117.56], ["TopMetal2", 5.00, 167.56], ["TopMetal2", 2304.28, 167.56],
  ["TopMetal2", 5.00, 217.56], ["TopMetal2", 2304.28, 217.56], ["TopMetal2", 5.00, 267.56], ["TopMetal2", 2304.28, 267.56],
  ["TopMetal2", 5.00, 317.56], ["TopMetal2", 2304.28, 317.56], ["TopMetal2", 5.00, 367.56], ["TopMetal2", 2304.28, 367.56],
  ["TopMetal2", 5.00, 417.56], ["TopMetal2", 2304.28, 417.56], ["TopMetal2", 5.00, 467.56], ["TopMetal2", 2304.28, 467.56],
  ["TopMetal2", 5.00, 517.56], ["TopMetal2", 2304.28, 517.56], ["TopMetal2", 5.00, 567.56], ["TopMetal2", 2304.28, 567.56],
  ["TopMetal2", 5.00, 617.56], ["TopMetal2", 2304.28, 617.56], ["TopMetal2", 5.00, 667.56], ["TopMetal2", 2304.28, 667.56],
  ["TopMetal2", 5.00, 717.56], ["TopMetal2", 2304.28, 717.56], ["TopMetal2", 5.00, 767.56], ["TopMetal2", 2304.28, 767.56],
  ["TopMetal2", 5.00, 817.56], ["TopMetal2", 2304.28, 817.56], ["TopMetal2", 5.00, 867.56], ["TopMetal2", 2304.28, 867.56],
  ["TopMetal2", 5.00, 917.56], ["TopMetal2", 2304.28, 917.56], ["TopMetal2", 5.00, 967.56], ["TopMetal2", 2304.28, 967.56],
  ["TopMetal2", 5.00, 1017.56], ["TopMetal2", 2304.28, 1017.56], ["TopMetal2", 5.00, 1067.56], ["TopMetal2", 2304.28, 1067.56],
  ["TopMetal2", 5.00, 1117.56], ["TopMetal2", 2304.28, 1117.56], ["TopMetal2", 5.00, 1167.56], ["TopMetal2", 2304.28, 1167.56],
  ["TopMetal2", 5.00, 1217.56], ["TopMetal2", 2304.28, 1217.56], ["TopMetal2", 5.00, 1267.56], ["TopMetal2", 2304.28, 1267.56],
  ["TopMetal2", 5.00, 1317.56], ["TopMetal2", 2304.28, 1317.56], ["TopMetal2", 5.00, 1367.56], ["TopMetal2", 2304.28, 1367.56],
  ["TopMetal2", 5.00, 1417.56], ["TopMetal2", 2304.28, 1417.56], ["TopMetal2", 5.00, 1467.56], ["TopMetal2", 2304.28, 1467.56],
  ["TopMetal2", 5.00, 1517.56], ["TopMetal2", 2304.28, 1517.56], ["TopMetal2", 5.00, 1567.56], ["TopMetal2", 2304.28, 1567.56],
  ["TopMetal2", 5.00, 1617.56], ["TopMetal2", 2304.28, 1617.56], ["TopMetal2", 5.00, 1667.56], ["TopMetal2", 2304.28, 1667.56],
  ["TopMetal2", 5.00, 1717.56], ["TopMetal2", 2304.28, 1717.56], ["TopMetal2", 5.00, 1767.56], ["TopMetal2", 2304.28, 1767.56],
  ["TopMetal2", 5.00, 1817.56], ["TopMetal2", 2304.28, 1817.56], ["TopMetal2", 5.00, 1867.56], ["TopMetal2", 2304.28, 1867.56],
  ["TopMetal2", 5.00, 1917.56], ["TopMetal2", 2304.28, 1917.56], ["TopMetal2", 5.00, 1967.56], ["TopMetal2", 2304.28, 1967.56],
  ["TopMetal2", 5.00, 2017.56], ["TopMetal2", 2304.28, 2017.56], ["TopMetal2", 5.00, 2067.56], ["TopMetal2", 2304.28, 2067.56],
  ["TopMetal2", 5.00, 2117.56], ["TopMetal2", 2304.28, 2117.56], ["TopMetal2", 5.00, 2167.56], ["TopMetal2", 2304.28, 2167.56],
  ["TopMetal2", 5.00, 2217.56], ["TopMetal2", 2304.28, 2217.56], ["TopMetal2", 5.00, 2267.56], ["TopMetal2", 2304.28, 2267.56],
  ["TopMetal2", 5.00, 2317.56], ["TopMetal2", 2304.28, 2317.56], ["TopMetal2", 5.00, 2367.56], ["TopMetal2", 2304.28, 2367.56],
]
# Generated from the floorplan by scripts/power_sources.py: end

# Outline of the slot, 2,400 x 2,400 um, and a die at most 1% over Release
# 4.0's 5,520,744 um2
[[goal]]
figure = "die_width_um"
max = 2400.0

[[goal]]
figure = "die_height_um"
max = 2400.0

[[goal]]
figure = "die_area_um2"
max = 5580000

# Cells of the top, as in the standard outline
[[goal]]
figure = "cell_area_um2"
max = 625000

# Period of the 150 MHz grade
[[goal]]
figure = "period_ns"
max = 6.667

# Power and energy on the workload at the typical corner, the four partition
# copies counted at the partition's own run, as in the standard outline
[[goal]]
figure = "power_mw"
max = 200.0

[[goal]]
figure = "energy_per_pixel_nj"
value = "workload_energy_nj / 8192"
max = 1.585

# 1920 x 1200 at 60 frames a second at 150 MHz
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 922

# Hand-off views that are committed, against those that make views writes.
# The square product's views stand in folders of their own.
[[rebuilt]]
committed = "views/square/tnr_top_square_pins.csv"
built = "build/handoff/square/tnr_top_square/tnr_top_square_pins.csv"

[[rebuilt]]
committed = "views/square/tnr_top_square_clock.csv"
built = "build/handoff/square/tnr_top_square/tnr_top_square_clock.csv"

[[rebuilt]]
committed = "views/square/tnr_top_square_func_*.sdc"
built = "build/handoff/square/tnr_top_square/tnr_top_square_func_*.sdc"

[[rebuilt]]
committed = "views/square/tnr_top_square_shift_*.sdc"
built = "build/handoff/square/tnr_top_square/tnr_top_square_shift_*.sdc"
