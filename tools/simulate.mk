# Four-state simulation

SIM_TOOL ?= poppy
SIM_SEED ?= 1
SIM_THREADS ?= 2

# Keep the default goal of the makefile that includes this one
simulate_default_goal := $(.DEFAULT_GOAL)

# Run SIM_TOP from the file list SIM_FILES, with SIM_MODELS as cell and macro libraries,
# SIM_PLUSARGS for the testbench and, where SIM_DUMP names a file, a dump of every signal.
# SIM_RANDOM_START names a module whose instances start in two states from values
# drawn with SIM_SEED, for a power-up that no reset edge reaches.
sim-four-state:
	$(SIM_TOOL) sim -f $(SIM_FILES) $(addprefix -v ,$(SIM_MODELS)) $(addprefix -D,$(SIM_DEFINES)) \
	  --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) -nospecify $(SIM_PLUSARGS) \
	  $(if $(SIM_RANDOM_START),--two-state=random:$(SIM_SEED) --two-state-module $(SIM_RANDOM_START)) \
	  $(if $(SIM_DUMP),-vcd $(SIM_DUMP))

.PHONY: sim-four-state
.DEFAULT_GOAL := $(simulate_default_goal)
