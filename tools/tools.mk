# Tool command lines

THREADS ?= 4
BUILD_ROOT ?= build
SYNTH_DEFINES ?=

# Each command starts with env, so that a caller can put variables such as CORNER=slow in front of it.

# Synthesis of a level
# $(call SYNTH,LEVEL,DEFINES) writes BUILD_ROOT/LEVEL/synth/LEVEL.v from the level's technology set-up.
SYNTH = env BUILD=$(BUILD_ROOT)/$(1) THREADS=$(THREADS) bash -o pipefail -c '\
	mkdir -p $(BUILD_ROOT)/$(1)/synth && \
	gatesyn tools/synth.tcl $(1) $(2) 2>&1 | tee $(BUILD_ROOT)/$(1)/synth/synth.log'

# One layout stage
# $(call PNR,LEVEL,SCRIPT) runs a stage script in the router with LEVEL, BUILD (the level's folder) and THREADS.
PNR = env LEVEL=$(1) BUILD=$(BUILD_ROOT)/$(1) THREADS=$(THREADS) \
	laypnr -threads $(THREADS) -no_init -no_splash -log $(BUILD_ROOT)/$(1)/$(basename $(notdir $(2))).log -exit $(2)
# $(call PNR_LOG,LEVEL,SCRIPT,LOG,THREADS) is the same with the log named, so that runs of one script can go side by
# side, and with a thread count of its own where one is given.
PNR_LOG = env LEVEL=$(1) BUILD=$(BUILD_ROOT)/$(1) THREADS=$(or $(4),$(THREADS)) \
	laypnr -threads $(or $(4),$(THREADS)) -no_init -no_splash -log $(BUILD_ROOT)/$(1)/$(3).log -exit $(2)

# Equivalence of a netlist with the RTL
# $(call EQUIV,LEVEL,NETLIST,DEFINES) writes the reference and the job into BUILD_ROOT/LEVEL/equiv and runs it
# there. Only exit code 0 passes.
EQUIV = env BUILD=$(BUILD_ROOT)/$(1) THREADS=$(THREADS) bash -c '\
	gatesyn tools/equiv_prep.tcl $(1) $(2) $(BUILD_ROOT)/$(1)/equiv $(3) && \
	cd "$$(realpath $(BUILD_ROOT)/$(1)/equiv)" && \
	eqcheck --config job.yaml'

# Four-state simulation
# $(SIM4) -f FILE_LIST --top TOP --seed N compiles and runs in one step and exits 1 on an error.
SIM4 = poppy sim

# Generic targets
synth-%: $(BUILD_ROOT)/%/tech/tech.tcl
	$(call SYNTH,$*,$(SYNTH_DEFINES))

equiv-%:
	$(call EQUIV,$*,$(or $(EQUIV_NETLIST),$(BUILD_ROOT)/$*/synth/$*.v),$(SYNTH_DEFINES))
