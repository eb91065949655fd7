include = ["signoff/tnr_top.limits.toml", "signoff/common/tnr_top.toml"]
design = "designs/tnr_top$grade.json"
patience = 4

# The partition's views, as its flow writes them, and its sign-off report,
# whose power counts for each copy. The 150 MHz grade by default; -D
# grade=_137 times the same layout and runs its workload at the 137 MHz
# grade's 7.299 ns, with the partition's report of that grade.
[vars]
ref_views = "build/tnr_ref/views"
ref_report = "build/signoff/tnr_ref/report.json"
grade = ""

[files]
synth = "build/tnr_top/synth.v"
def = "build/tnr_top/final.def"
gds = "build/tnr_top/final.gds"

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
lef = "$ref_views/tnr_ref.lef"
gds = "$ref_views/tnr_ref.gds"
lib = { slow = "$ref_views/tnr_ref_slow.lib", typical = "$ref_views/tnr_ref_typ.lib", fast = "$ref_views/tnr_ref_fast.lib" }
report = "$ref_report"

# Power
# The chip's grid feeds each TopMetal2 strap of the top at the west and east
# die edges, 5 um in from the edge. The points move with the die, so they are
# written from the floorplan by make power-sources LEVEL=tnr_top.
[power]
# Generated from the floorplan by scripts/power_sources.py: begin
sources.VDD = [
  ["TopMetal2", 5.00, 42.56], ["TopMetal2", 2723.80, 42.56], ["TopMetal2", 5.00, 92.56], ["TopMetal2", 2723.80, 92.56],
  ["TopMetal2", 5.00, 142.56], ["TopMetal2", 2723.80, 142.56], ["TopMetal2", 5.00, 192.56], ["TopMetal2", 2723.80, 192.56],
  ["TopMetal2", 5.00, 242.56], ["TopMetal2", 2723.80, 242.56], ["TopMetal2", 5.00, 292.56], ["TopMetal2", 2723.80, 292.56],
  ["TopMetal2", 5.00, 342.56], ["TopMetal2", 2723.80, 342.56], ["TopMetal2", 5.00, 392.56], ["TopMetal2", 2723.80, 392.56],
  ["TopMetal2", 5.00, 442.56], ["TopMetal2", 2723.80, 442.56], ["TopMetal2", 5.00, 492.56], ["TopMetal2", 2723.80, 492.56],
  ["TopMetal2", 5.00, 542.56], ["TopMetal2", 2723.80, 542.56], ["TopMetal2", 5.00, 592.56], ["TopMetal2", 2723.80, 592.56],
  ["TopMetal2", 5.00, 642.56], ["TopMetal2", 2723.80, 642.56], ["TopMetal2", 5.00, 692.56], ["TopMetal2", 2723.80, 692.56],
  ["TopMetal2", 5.00, 742.56], ["TopMetal2", 2723.80, 742.56], ["TopMetal2", 5.00, 792.56], ["TopMetal2", 2723.80, 792.56],
  ["TopMetal2", 5.00, 842.56], ["TopMetal2", 2723.80, 842.56], ["TopMetal2", 5.00, 892.56], ["TopMetal2", 2723.80, 892.56],
  ["TopMetal2", 5.00, 942.56], ["TopMetal2", 2723.80, 942.56], ["TopMetal2", 5.00, 992.56], ["TopMetal2", 2723.80, 992.56],
  ["TopMetal2", 5.00, 1042.56], ["TopMetal2", 2723.80, 1042.56], ["TopMetal2", 5.00, 1092.56], ["TopMetal2", 2723.80, 1092.56],
  ["TopMetal2", 5.00, 1142.56], ["TopMetal2", 2723.80, 1142.56], ["TopMetal2", 5.00, 1192.56], ["TopMetal2", 2723.80, 1192.56],
  ["TopMetal2", 5.00, 1242.56], ["TopMetal2", 2723.80, 1242.56], ["TopMetal2", 5.00, 1292.56], ["TopMetal2", 2723.80, 1292.56],
  ["TopMetal2", 5.00, 1342.56], ["TopMetal2", 2723.80, 1342.56], ["TopMetal2", 5.00, 1392.56], ["TopMetal2", 2723.80, 1392.56],
  ["TopMetal2", 5.00, 1442.56], ["TopMetal2", 2723.80, 1442.56], ["TopMetal2", 5.00, 1492.56], ["TopMetal2", 2723.80, 1492.56],
  ["TopMetal2", 5.00, 1542.56], ["TopMetal2", 2723.80, 1542.56], ["TopMetal2", 5.00, 1592.56], ["TopMetal2", 2723.80, 1592.56],
  ["TopMetal2", 5.00, 1642.56], ["TopMetal2", 2723.80, 1642.56], ["TopMetal2", 5.00, 1692.56], ["TopMetal2", 2723.80, 1692.56],
  ["TopMetal2", 5.00, 1742.56], ["TopMetal2", 2723.80, 1742.56], ["TopMetal2", 5.00, 1792.56], ["TopMetal2", 2723.80, 1792.56],
  ["TopMetal2", 5.00, 1842.56], ["TopMetal2", 2723.80, 1842.56], ["TopMetal2", 5.00, 1892.56], ["TopMetal2", 2723.80, 1892.56],
  ["TopMetal2", 5.00, 1942.56], ["TopMetal2", 2723.80, 1942.56], ["TopMetal2", 5.00, 1992.56], ["TopMetal2", 2723.80, 1992.56],
]
sources.VSS = [
  ["TopMetal2", 5.00, 17.56], ["TopMetal2", 2723.80, 17.56], ["TopMetal2", 5.00, 67.56], ["TopMetal2", 2723.80, 67.56],
  ["TopMetal2", 5.00, 117.56], ["TopMetal2", 2723.80, 117.56], ["TopMetal2", 5.00, 167.56], ["TopMetal2", 2723.80, 167.56],
  ["TopMetal2", 5.00, 217.56], ["TopMetal2", 2723.80, 217.56], ["TopMetal2", 5.00, 267.56], ["TopMetal2", 2723.80, 267.56],
  ["TopMetal2", 5.00, 317.56], ["TopMetal2", 2723.80, 317.56], ["TopMetal2", 5.00, 367.56], ["TopMetal2", 2723.80, 367.56],
  ["TopMetal2", 5.00, 417.56], ["TopMetal2", 2723.80, 417.56], ["TopMetal2", 5.00, 467.56], ["TopMetal2", 2723.80, 467.56],
  ["TopMetal2", 5.00, 517.56], ["TopMetal2", 2723.80, 517.56], ["TopMetal2", 5.00, 567.56], ["TopMetal2", 2723.80, 567.56],
  ["TopMetal2", 5.00, 617.56], ["TopMetal2", 2723.80, 617.56], ["TopMetal2", 5.00, 667.56], ["TopMetal2", 2723.80, 667.56],
  ["TopMetal2", 5.00, 717.56], ["TopMetal2", 2723.80, 717.56], ["TopMetal2", 5.00, 767.56], ["TopMetal2", 2723.80, 767.56],
  ["TopMetal2", 5.00, 817.56], ["TopMetal2", 2723.80, 817.56], ["TopMetal2", 5.00, 867.56], ["TopMetal2", 2723.80, 867.56],
  ["TopMetal2", 5.00, 917.56], ["TopMetal2", 2723.80, 917.56], ["TopMetal2", 5.00, 967.56], ["TopMetal2", 2723.80, 967.56],
  ["TopMetal2", 5.00, 1017.56], ["TopMetal2", 2723.80, 1017.56], ["TopMetal2", 5.00, 1067.56], ["TopMetal2", 2723.80, 1067.56],
  ["TopMetal2", 5.00, 1117.56], ["TopMetal2", 2723.80, 1117.56], ["TopMetal2", 5.00, 1167.56], ["TopMetal2", 2723.80, 1167.56],
  ["TopMetal2", 5.00, 1217.56], ["TopMetal2", 2723.80, 1217.56], ["TopMetal2", 5.00, 1267.56], ["TopMetal2", 2723.80, 1267.56],
  ["TopMetal2", 5.00, 1317.56], ["TopMetal2", 2723.80, 1317.56], ["TopMetal2", 5.00, 1367.56], ["TopMetal2", 2723.80, 1367.56],
  ["TopMetal2", 5.00, 1417.56], ["TopMetal2", 2723.80, 1417.56], ["TopMetal2", 5.00, 1467.56], ["TopMetal2", 2723.80, 1467.56],
  ["TopMetal2", 5.00, 1517.56], ["TopMetal2", 2723.80, 1517.56], ["TopMetal2", 5.00, 1567.56], ["TopMetal2", 2723.80, 1567.56],
  ["TopMetal2", 5.00, 1617.56], ["TopMetal2", 2723.80, 1617.56], ["TopMetal2", 5.00, 1667.56], ["TopMetal2", 2723.80, 1667.56],
  ["TopMetal2", 5.00, 1717.56], ["TopMetal2", 2723.80, 1717.56], ["TopMetal2", 5.00, 1767.56], ["TopMetal2", 2723.80, 1767.56],
  ["TopMetal2", 5.00, 1817.56], ["TopMetal2", 2723.80, 1817.56], ["TopMetal2", 5.00, 1867.56], ["TopMetal2", 2723.80, 1867.56],
  ["TopMetal2", 5.00, 1917.56], ["TopMetal2", 2723.80, 1917.56], ["TopMetal2", 5.00, 1967.56], ["TopMetal2", 2723.80, 1967.56],
]
# Generated from the floorplan by scripts/power_sources.py: end

# Area of Release 2.0: a fifth of the placed cell area out, and the die
# that a spine of about 624 um at 56% gives
[[goal]]
figure = "cell_area_um2"
max = 625000

[[goal]]
figure = "die_area_um2"
max = 5530000

# Period of the 150 MHz grade
[[goal]]
figure = "period_ns"
max = 6.667

# Power on the workload at the typical corner, the four partition copies
# counted at the partition's own run. Release 3.0 held 196.9 mW at 7.299 ns.
# The workload's 9,737 cycles take 64.92 us at 6.667 ns, so 200.0 mW is
# 1.585 nJ a pixel, 3% over Release 3.0's 1.539 nJ, which leaves room for
# the sizing that closes the faster clock.
[[goal]]
figure = "power_mw"
max = 200.0

# Release 4.0: 1920 x 1200 at 60 frames a second at 150 MHz, tighter than the locked 915
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 922

# Energy of one pixel on the workload, whose run filters 32 blocks of 256
# pixels
[[goal]]
figure = "energy_per_pixel_nj"
value = "workload_energy_nj / 8192"
max = 1.585

# Hand-off views that are committed, against those that make views writes.
# The names leave out the views of Release 2.2's top, which stand beside
# them.
[[rebuilt]]
committed = "views/tnr_top_pins.csv"
built = "build/handoff/tnr_top/tnr_top_pins.csv"

[[rebuilt]]
committed = "views/tnr_top_clock.csv"
built = "build/handoff/tnr_top/tnr_top_clock.csv"

[[rebuilt]]
committed = "views/tnr_top_func_*.sdc"
built = "build/handoff/tnr_top/tnr_top_func_*.sdc"

[[rebuilt]]
committed = "views/tnr_top_shift_*.sdc"
built = "build/handoff/tnr_top/tnr_top_shift_*.sdc"
