# Simulation commands: poppy

SIM_THREADS ?= 4

# Four-state run of an argument file (sources and plusargs) from the project's
# root: $(call simulate,ARGUMENTS,TOP,LOG,OPTIONS[,THREADS]). The status is
# poppy's, which is 1 on $fatal, $error or a failed assertion.
define simulate
poppy sim -f $(1) --top $(2) --seed 1 --threads $(or $(5),$(SIM_THREADS)) --build-threads $(or $(5),$(SIM_THREADS)) $(4) > $(3) 2>&1
endef

# Gate netlists run with the kit's cell models but without their timing
SIM_GATE_OPTIONS = -nospecify

# Registers of the design start at random two-state values instead of unknown
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module dre

# Registers of the design start at all ones
SIM_ONES_START = --two-state=1 --two-state-module dre
