# Partition as the top reads it, with clears from its reset synchronizer
MUTANT_TOP = partition_result_harness
MUTANT_FILES = pkg/tnr_pkg.sv tnr_ref.sv ref_*.sv sram_2p_256x32.sv reset_sync.sv clock_gate.sv
MUTANT_HARNESS = tests/partition_result_harness.sv
MUTANT_SYNCHRONIZED_CLEARS = yes

# Residual window as the partition drives it, for the model checker
MUTANT_MODEL_TOP = residual_sum_harness
MUTANT_MODEL_FILES = pkg/tnr_pkg.sv ref_residual.sv ref_position.sv ref_start_line.sv clock_gate.sv
MUTANT_MODEL_HARNESS = tests/residual_sum_harness.sv
MUTANT_MITER = tests/residual_sum_miter.sv
MUTANT_ZERO_START = yes

# Partition power-up bench, which sees the mutant at res_valid
MUTANT_BENCH = ref-power-up
