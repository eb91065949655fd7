# Fill unit at its ports
MUTANT_TOP = ref_fill
MUTANT_FILES = pkg/*.sv *.sv
