# Crossbar tile build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD_ROOT)/%/netlists/3_place.v

BUILD_ROOT ?= build
THREADS ?= 8
LEVELS := column_pair xbar_tile
STAGES := floorplan place cts groute droute final

include tools/tools.mk

B := $(BUILD_ROOT)
HASH := scripts/input_hash.sh
RTL := $(sort $(wildcard rtl/*.v rtl/*.vh))
FORCE:

.PHONY: all ci test sim read-ahead model signoff checks views handoff clean hold-groups \
	$(foreach level,$(LEVELS),$(level) handoff-$(level) $(addprefix $(level)-,synth views $(STAGES)))

all: xbar_tile

# Corners of the timing views and modes of sign-off
VIEW_CORNERS := slow fast typical
MODES := func shift capture
PAIR_VIEWS := $(B)/column_pair/views/column_pair.lef $(foreach corner,$(VIEW_CORNERS),$(B)/column_pair/views/column_pair_$(corner).lib)

# Rules of one level
# Each stage reads the database of the stage before it and is redone only when the content of its inputs changes.
STAGE_COMMON = flow/scripts/load.tcl flow/config/$(1).tcl $(B)/$(1)/tech/tech.tcl $(B)/$(1)/tech/rc.tcl \
	$(wildcard constraints/$(1)_*.sdc) $(wildcard tools/pnr/*.tcl)

# $(call STAGE_RULE,LEVEL,DATABASE,PREVIOUS,SCRIPT,MORE INPUTS)
define STAGE_RULE
$(B)/$(1)/stamps/$(2).sum: $(3) FORCE
	$(HASH) $$@ $(3) flow/scripts/$(4).tcl $(5) $(call STAGE_COMMON,$(1))
$(B)/$(1)/$(2).odb: $(B)/$(1)/stamps/$(2).sum
	$$(call PNR,$(1),flow/scripts/$(4).tcl)
endef

define LEVEL_RULES
# The top's set-up holds the partition's views, so the top waits for them also under make -j.
$(B)/$(1)/stamps/tech.sum: $(if $(filter xbar_tile,$(1)),$(B)/column_pair/views/column_pair.lef) FORCE
	$(HASH) $$@ flow/tech/make_tech.tcl FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
		$(if $(filter xbar_tile,$(1)),$(PAIR_VIEWS))
$(B)/$(1)/tech/tech.tcl: $(B)/$(1)/stamps/tech.sum
	tclsh flow/tech/make_tech.tcl $(1) $(B)/$(1)/tech

$(B)/$(1)/stamps/synth.sum: $(B)/$(1)/tech/tech.tcl FORCE
	$(HASH) $$@ $(RTL) tools/synth.tcl $(B)/$(1)/tech/tech.tcl $(wildcard constraints/$(1)_*.sdc) DEFINES=$(SYNTH_DEFINES)
$(B)/$(1)/synth/$(1).v: $(B)/$(1)/stamps/synth.sum
	$$(call SYNTH,$(1),$(SYNTH_DEFINES))

$(call STAGE_RULE,$(1),1_floorplan,$(B)/$(1)/synth/$(1).v,floorplan,flow/scripts/scan_swap.tcl)
$(call STAGE_RULE,$(1),2_pdn,$(B)/$(1)/1_floorplan.odb,pdn,)
$(call STAGE_RULE,$(1),3_place,$(B)/$(1)/2_pdn.odb,place,flow/scripts/scan_stitch.tcl)
$(call STAGE_RULE,$(1),4_cts,$(B)/$(1)/3_place.odb,cts,flow/scripts/scan_reorder.tcl)
$(call STAGE_RULE,$(1),5_groute,$(B)/$(1)/4_cts.odb,groute,)
$(call STAGE_RULE,$(1),6_droute,$(B)/$(1)/5_groute.odb,droute,)
$(call STAGE_RULE,$(1),7_eco,$(B)/$(1)/6_droute.odb,eco,)
$(call STAGE_RULE,$(1),8_finish,$(B)/$(1)/7_eco.odb,finish,)

$(1)-synth: $(B)/$(1)/synth/$(1).v
$(1)-floorplan: $(B)/$(1)/2_pdn.odb
$(1)-place: $(B)/$(1)/3_place.odb
$(1)-cts: $(B)/$(1)/4_cts.odb
$(1)-groute: $(B)/$(1)/5_groute.odb
$(1)-droute: $(B)/$(1)/6_droute.odb
$(1)-final: $(B)/$(1)/8_finish.odb
endef

$(foreach level,$(LEVELS),$(eval $(call LEVEL_RULES,$(level))))

# Timing views, one corner a session
# A level's LEF and Liberty are redone only when the content of its final layout, its view constraints or the
# scripts change. The top's views also follow the partition's, which its Liberty contains.

define VIEW_RULES
$(B)/$(1)/stamps/views.sum: $(B)/$(1)/8_finish.odb $(if $(filter xbar_tile,$(1)),$(B)/column_pair/views/column_pair.lef) FORCE
	$(HASH) $$@ $(B)/$(1)/8_finish.odb $(foreach corner,$(VIEW_CORNERS),$(B)/$(1)/final/$(1)_$(corner).spef) \
		$(if $(filter xbar_tile,$(1)),$(PAIR_VIEWS)) flow/scripts/views.tcl scripts/check_lef.tcl scripts/check_liberty.tcl \
		$(call STAGE_COMMON,$(1))
$(B)/$(1)/views/$(1).lef: $(B)/$(1)/stamps/views.sum
	mkdir -p $(B)/$(1)/checks
	for corner in $(VIEW_CORNERS); do \
		CORNER=$$$$corner $$(call PNR,$(1),flow/scripts/views.tcl); \
		CORNER=$$$$corner PORT_SIDE=layout PORTS=$(B)/$(1)/checks/$(1)_$$$$corner.ports DB=$(B)/$(1)/8_finish.odb \
			SPEF=$(B)/$(1)/final/$(1)_$$$$corner.spef VIEW_SDC=constraints/$(1)_views.sdc \
			$$(call PNR,$(1),scripts/check_liberty.tcl); \
		CORNER=$$$$corner PORT_SIDE=model PORTS=$(B)/$(1)/checks/$(1)_$$$$corner.ports \
			LIBERTY=$(B)/$(1)/views/$(1)_$$$$corner.lib LEF=$(B)/$(1)/views/$(1).lef \
			$$(call PNR,$(1),scripts/check_liberty.tcl); \
	done
	DB=$(B)/$(1)/8_finish.odb LEF=$(B)/$(1)/views/$(1).lef $$(call PNR,$(1),scripts/check_lef.tcl)

$(1)-views: $(B)/$(1)/views/$(1).lef
endef

$(foreach level,$(LEVELS),$(eval $(call VIEW_RULES,$(level))))

column_pair: $(B)/column_pair/views/column_pair.lef
xbar_tile: column_pair $(B)/xbar_tile/8_finish.odb
views: $(foreach level,$(LEVELS),$(level)-views)

# Hand-off of a level
# BUILD_ROOT/handoff/LEVEL holds the GDS, the abstract, one Liberty a corner, the netlist with supply pins, the
# SPEF of each corner and the constraints of each mode resolved on the layout. The netlist and each SDC are
# checked where they are written.
HANDOFF := $(B)/handoff

define HANDOFF_RULES
$(B)/$(1)/stamps/handoff.sum: $(B)/$(1)/views/$(1).lef FORCE
	$(HASH) $$@ $(B)/$(1)/8_finish.odb $(B)/$(1)/final/$(1).gds \
		$(foreach corner,$(VIEW_CORNERS),$(B)/$(1)/final/$(1)_$(corner).spef $(B)/$(1)/views/$(1)_$(corner).lib) \
		$(B)/$(1)/views/$(1).lef scripts/write_handoff.tcl scripts/check_netlist.tcl scripts/check_sdc.tcl \
		$(call STAGE_COMMON,$(1))
$(HANDOFF)/$(1)/$(1).v: $(B)/$(1)/stamps/handoff.sum
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(B)/$(1)/final/$(1).gds $(B)/$(1)/views/$(1).lef $(B)/$(1)/views/$(1)_*.lib $(B)/$(1)/final/$(1)_*.spef \
		$(HANDOFF)/$(1)/
	HANDOFF=$(HANDOFF)/$(1) HANDOFF_ITEM=netlist $$(call PNR,$(1),scripts/write_handoff.tcl)
	DB=$(B)/$(1)/8_finish.odb NETLIST=$(HANDOFF)/$(1)/$(1).v $$(call PNR,$(1),scripts/check_netlist.tcl)
	for mode in $(MODES); do \
		HANDOFF=$(HANDOFF)/$(1) HANDOFF_ITEM=sdc MODE=$$$$mode $$(call PNR,$(1),scripts/write_handoff.tcl); \
		NETLIST=$(HANDOFF)/$(1)/$(1).v SDC=$(HANDOFF)/$(1)/$(1)_$$$$mode.sdc $$(call PNR,$(1),scripts/check_sdc.tcl); \
	done
	@echo "handoff: $(1) in $(HANDOFF)/$(1)"
endef

$(foreach level,$(LEVELS),$(eval $(call HANDOFF_RULES,$(level))))

handoff-column_pair: $(HANDOFF)/column_pair/column_pair.v
handoff-xbar_tile: handoff-column_pair $(HANDOFF)/xbar_tile/xbar_tile.v
handoff: handoff-column_pair handoff-xbar_tile

# Simulation
sim:
	bash tb/run_bench.sh
	bash tests/cases/run_column_pair_unit.sh
	bash tests/cases/run_xbar_top_unit.sh
	bash tests/cases/run_module_units.sh

read-ahead:
	bash tb/run_read_ahead.sh

model:
	bash model/murphi/run.sh

# Sign-off of both levels, then the own checks
# With make -j 2 the partition's sign-off runs beside the top's layout. The top's sign-off waits for the partition's,
# because its levels check needs the partition's verdict (run 25 started both together and failed levels). SIGNOFF_JOBS
# sets the cores of each sign-off run, and CHECK_JOBS how many own checks run side by side.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
CHECK_JOBS ?= 4
.PHONY: signoff-column_pair signoff-xbar_tile
signoff-column_pair: column_pair
	signoff run signoff/column_pair.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
signoff-xbar_tile: xbar_tile signoff-column_pair
	signoff run signoff/xbar_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
signoff: signoff-column_pair signoff-xbar_tile
	$(MAKE) -k -j $(CHECK_JOBS) -O checks

# Stage slack in sign-off's modes
# Each stage that has a setup margin is timed again as sign-off times the layout, one mode and the slow corner a
# session, with the parasitics that the flow used at that stage. The runs are timing only, two threads each.
MARGIN_STAGES := 3_place 4_cts 7_eco
define SLACK_RULE
$(B)/$(1)/stamps/slack_$(2)_$(3).sum: $(B)/$(1)/$(2).odb FORCE
	$(HASH) $$@ $(B)/$(1)/$(2).odb $(if $(filter 7_eco,$(2)),$(B)/$(1)/reports/7_eco.spef) scripts/stage_slack.tcl \
		$(call STAGE_COMMON,$(1))
$(B)/$(1)/reports/$(2).$(3).slack: $(B)/$(1)/stamps/slack_$(2)_$(3).sum
	STAGE=$(2) MODE=$(3) $$(call PNR_LOG,$(1),scripts/stage_slack.tcl,stage_slack_$(2)_$(3),2)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(MARGIN_STAGES),$(foreach mode,$(MODES),\
	$(eval $(call SLACK_RULE,$(level),$(stage),$(mode))))))
stage-slack-%: $(foreach stage,$(MARGIN_STAGES),$(foreach mode,$(MODES),$(B)/%/reports/$(stage).$(mode).slack))
	@echo "stage slack of $* in $(MODES)"

# Own checks of the targets that sign-off does not measure
FLAT = TOP_NETLIST=$(B)/xbar_tile/final/xbar_tile.v TOP_SPEF=$(B)/xbar_tile/final/xbar_tile_slow.spef \
	PAIR_NETLIST=$(B)/column_pair/final/column_pair.v PAIR_SPEF=$(B)/column_pair/final/column_pair_slow.spef
# Each check is a target of its own, so that make -k runs every one and still fails when one fails.
OWN_CHECKS := check-floorplan check-slvt check-clock check-flat-timing check-rc-fit check-cells check-drift check-bumps check-margins \
	check-ir-split check-scan-shift check-four-state
.PHONY: $(OWN_CHECKS)
checks: $(OWN_CHECKS)
check-floorplan:
	DB=$(B)/column_pair/3_place.odb $(call PNR,column_pair,scripts/check_floorplan.tcl)
	DB=$(B)/xbar_tile/3_place.odb $(call PNR,xbar_tile,scripts/check_floorplan.tcl)
check-slvt:
	DB=$(B)/column_pair/8_finish.odb $(call PNR,column_pair,scripts/check_slvt.tcl)
	DB=$(B)/xbar_tile/8_finish.odb $(call PNR,xbar_tile,scripts/check_slvt.tcl)
check-clock:
	$(FLAT) $(call PNR,xbar_tile,scripts/check_clock.tcl)
# Flat setup and hold of both levels in each mode at SS and FF, on sign-off's netlists and extraction
FLAT_TIMING := $(foreach mode,$(MODES),$(foreach corner,SS FF,check-flat-timing-$(mode)-$(corner)))
.PHONY: check-flat-timing $(FLAT_TIMING)
check-flat-timing: $(FLAT_TIMING)
$(FLAT_TIMING): check-flat-timing-%:
	mkdir -p $(B)/xbar_tile/checks
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
		TOP_NETLIST=$(B)/signoff/xbar_tile/layout/final.v \
		TOP_SPEF=$(B)/signoff/xbar_tile/parasitics/$(word 2,$(subst -, ,$*)).spef \
		PAIR_NETLIST=$(B)/signoff/column_pair/layout/final.v \
		PAIR_SPEF=$(B)/signoff/column_pair/parasitics/$(word 2,$(subst -, ,$*)).spef \
		REPORT=$(B)/xbar_tile/checks/flat_timing_$*.rpt \
		$(call PNR_LOG,xbar_tile,scripts/check_flat_timing.tcl,check_flat_timing_$*,2)
check-rc-fit:
	DB=$(B)/xbar_tile/8_finish.odb SPEF=$(B)/signoff/xbar_tile/parasitics/SS.spef $(call PNR,xbar_tile,scripts/check_rc_fit.tcl)
# Hold buffers by endpoint group, a report (scripts/hold_groups.tcl), read with sign-off's extraction
hold-groups:
	SPEF_DIR=$(B)/signoff/column_pair/parasitics $(call PNR,column_pair,scripts/hold_groups.tcl)
	SPEF_DIR=$(B)/signoff/xbar_tile/parasitics $(call PNR,xbar_tile,scripts/hold_groups.tcl)
check-cells:
	SIGNOFF_REPORT=$(B)/signoff/column_pair/report.json $(call PNR,column_pair,scripts/count_cells.tcl)
	SIGNOFF_REPORT=$(B)/signoff/xbar_tile/report.json $(call PNR,xbar_tile,scripts/count_cells.tcl)
check-drift:
	tclsh scripts/stage_drift.tcl column_pair $(B)/column_pair $(B)/signoff/column_pair
	tclsh scripts/stage_drift.tcl xbar_tile $(B)/xbar_tile $(B)/signoff/xbar_tile
check-bumps:
	mkdir -p $(B)/xbar_tile/checks
	python3 scripts/bump_sources.py $(B)/xbar_tile/final/xbar_tile.def $(B)/xbar_tile/checks/power.toml
	diff -q $(B)/xbar_tile/checks/power.toml signoff/xbar_tile.power.toml
check-margins: stage-slack-column_pair stage-slack-xbar_tile
	status=0; \
	tclsh scripts/check_margins.tcl column_pair $(B)/column_pair $(B)/signoff/column_pair || status=1; \
	tclsh scripts/check_margins.tcl xbar_tile $(B)/xbar_tile $(B)/signoff/xbar_tile || status=1; \
	exit $$status
check-ir-split:
	python3 scripts/check_ir_split.py $(B)/signoff/xbar_tile/report.json $(B)/signoff/column_pair/report.json
check-scan-shift:
	bash scripts/scan_shift_sim.sh xbar_tile $(B)/xbar_tile/final/xbar_tile.v $(B)/column_pair/final/column_pair.v
check-four-state:
	bash tools/four_state_sim.sh

# Layout picture of the finished level
picture-%: $(B)/%/8_finish.odb
	BUILD=$(B)/$* STAGE=8_finish RESOLUTION=$(or $(RESOLUTION),0.5) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/scripts/picture.tcl

# Checks on a placed level
check-placed-%: $(B)/%/3_place.odb
	STAGE=3_place $(call PNR,$*,scripts/check_placed.tcl)

check-floorplan-%: $(B)/%/3_place.odb
	DB=$(B)/$*/3_place.odb $(call PNR,$*,scripts/check_floorplan.tcl)

$(B)/%/netlists/3_place.v: $(B)/%/3_place.odb scripts/write_netlist.tcl
	STAGE=3_place $(call PNR,$*,scripts/write_netlist.tcl)

place-equiv-%: $(B)/%/netlists/3_place.v
	$(call EQUIV,$*,$(B)/$*/netlists/3_place.v,$(SYNTH_DEFINES))

# Continuous integration
ci test:
	bash scripts/ci.sh

clean:
	rm -rf $(B)/column_pair $(B)/xbar_tile
