# Current-block writer as the buffer reads it
MUTANT_TOP = current_writer_harness
MUTANT_FILES = clock_gate.sv fetch_current_writer.sv
MUTANT_HARNESS = tests/current_writer_harness.sv
