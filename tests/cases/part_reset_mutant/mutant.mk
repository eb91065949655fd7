# Row sequencer as the fetch drives and reads it
MUTANT_TOP = sequencer_harness
MUTANT_FILES = clock_gate.sv fetch_block_counter.sv fetch_sequencer.sv
MUTANT_HARNESS = tests/sequencer_harness.sv
MUTANT_MITER = tests/sequencer_miter.sv
