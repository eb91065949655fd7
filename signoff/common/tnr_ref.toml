# Checks of the partition's design, the same in both outlines

# The top-level bench is not an extra bench here. With it the partition
# catches no further mutant and reaches no further line or branch, while its
# twelve runs take about a minute against under a second for the six runs of
# the partition bench.

# Power-up from a random start, with rst_n and pix_run low from time zero so
# that no clear sees an edge, then idle running and two blocks against the
# model. The simulator's own options draw every register at random; the
# first eight runs bypass the reset synchronizer, as test mode does.
[[extra_bench]]
top = "ref_power_up_tb"
files = ["model/tnr_model_pkg.sv", "tests/ref_power_up_tb.sv"]
plusargs = [
  "+verilator+rand+reset+2 +verilator+seed+1 +bypass +seed=1",
  "+verilator+rand+reset+2 +verilator+seed+2 +bypass +seed=2",
  "+verilator+rand+reset+2 +verilator+seed+3 +bypass +seed=3",
  "+verilator+rand+reset+2 +verilator+seed+4 +bypass +seed=4",
  "+verilator+rand+reset+2 +verilator+seed+5 +bypass +seed=5",
  "+verilator+rand+reset+2 +verilator+seed+6 +bypass +seed=6",
  "+verilator+rand+reset+2 +verilator+seed+7 +bypass +seed=7",
  "+verilator+rand+reset+2 +verilator+seed+8 +bypass +seed=8",
  "+verilator+rand+reset+2 +verilator+seed+9 +seed=9",
  "+verilator+rand+reset+2 +verilator+seed+10 +seed=10",
]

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

# Faults of the bank-selective read and the clock gates of Release 3.0
# A read register that takes a word at every running edge takes the word
# that it already holds, so no result shows it. Only the stall bench, which
# watches that register's clock, sees it, and its simulation is that
# fault's test.
[[fault]]
name = "read_ignores_pix_run"
patch = "tests/faults/read_ignores_pix_run.patch"
fails = "bench:run/test=stalls,seed=2"

[[fault]]
name = "read_phase_swapped"
patch = "tests/faults/read_phase_swapped.patch"
fails = "bench:run/test=workload,seed=7"

[[fault]]
name = "read_register_loads_unread"
patch = "tests/faults/read_register_loads_unread.patch"
command = "make -s ref-stall"
says = "read register clock"

[[fault]]
name = "fill_word_gate_off"
patch = "tests/faults/fill_word_gate_off.patch"
fails = "bench:run/test=workload,seed=7"

[[fault]]
name = "config_gate_off"
patch = "tests/faults/config_gate_off.patch"
fails = "bench:run/test=workload,seed=7"

# A stage on the read-to-sum path without REF_LATENCY following it
# The partition bench takes each result in the cycle that REF_LATENCY gives.
[[fault]]
name = "output_stage_without_latency"
patch = "tests/faults/output_stage_without_latency.patch"
fails = "bench:run/test=workload,seed=7"
