FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCE_ROOT := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/cells.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(SCE_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 4
CI_CORES ?= 8

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/sce/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/sce/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/sce/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

SCE_RTL_FILES ?= $(addprefix $(SCE_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SCE_ROOT)/design.json"))["files"]))'))

# The platform sets MAKE_TRACKS and DONT_USE_CELLS unconditionally, so both
# are given on the command line.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) SCE_RTL_FILES="$(SCE_RTL_FILES)" \
	MAKE_TRACKS=$(FLOW_DIR)/tech/tracks.tcl

# stage inputs, by content
# Synthesis depends on the settings above the floorplan section of config.mk only.
YOSYS_INPUTS = $(SCE_RTL_FILES) $(wildcard $(FLOW_DIR)/synth/*) $(FLOW_STAMPS)/synth_settings.mk $(FLOW_DIR)/cells.mk
SYNTH_INPUTS = $(FLOW_STAMPS)/yosys $(FLOW_DIR)/sdc/sce_func.sdc
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth $(FLOW_DIR)/config.mk $(wildcard $(FLOW_DIR)/floorplan/*.tcl $(FLOW_DIR)/tech/*.tcl)
GLOBAL_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan $(FLOW_DIR)/place/connect.tcl
PLACE_INPUTS = $(FLOW_STAMPS)/global_place $(FLOW_DIR)/place/connect.tcl $(FLOW_DIR)/place/repair.tcl

# The ORFS rules compare file dates, and build/ may come back from an earlier
# session, so each stage is redone from the one before whenever the digest of
# its inputs differs from the stamp left by its last good run.
# arguments: stage, inputs, result, ORFS targets, dont-use cells, threads
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@digest=$$(sha256sum $(2)) || exit 1; \
	digest=$$(echo "$$digest" | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW_RESULTS)/$(3) ] && [ "$$digest" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "flow: $(1) is up to date"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1); \
		start=$$(date +%s); \
		$(ORFS) NUM_CORES=$(6) DONT_USE_CELLS="$(5)" $(4) || exit 1; \
		echo "$$digest" > $(FLOW_STAMPS)/$(1); \
		echo "flow: $(1) took $$(( $$(date +%s) - start )) s on $(6) threads"; \
	fi
endef

.PHONY: flow-yosys flow-synth flow-floorplan flow-global-place flow-place flow-cells flow-ci ci-checks check-floorplan check-floorplan-bad

flow-yosys:
	@mkdir -p $(FLOW_STAMPS)
	@sed -n '1,/^# floorplan/p' $(FLOW_DIR)/config.mk > $(FLOW_STAMPS)/synth_settings.mk
	$(call flow_stage,yosys,$(YOSYS_INPUTS),1_2_yosys.v,do-yosys-canonicalize do-yosys,$(SYNTH_DONT_USE),$(NUM_CORES))

flow-synth: flow-yosys
	@cmp -s $(FLOW_DIR)/sdc/sce_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc || cp $(FLOW_DIR)/sdc/sce_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call flow_stage,synth,$(SYNTH_INPUTS),1_synth.odb,do-1_synth,$(SYNTH_DONT_USE),$(NUM_CORES))

flow-floorplan: flow-synth
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),2_floorplan.odb,do-floorplan,$(REPAIR_DONT_USE),$(NUM_CORES))

flow-global-place: flow-floorplan
	$(call flow_stage,global_place,$(GLOBAL_PLACE_INPUTS),3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(REPAIR_DONT_USE),$(NUM_CORES))

flow-place: flow-global-place
	$(call flow_stage,place,$(PLACE_INPUTS),3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(REPAIR_DONT_USE),$(NUM_CORES))
	$(call flow_stage,place_report,$(FLOW_STAMPS)/place $(FLOW_DIR)/sdc/sce_func.sdc $(FLOW_DIR)/place/report.tcl,3_place.odb,run RUN_SCRIPT=$(FLOW_DIR)/place/report.tcl RUN_LOG_NAME_STEM=3_6_report,$(REPAIR_DONT_USE),$(NUM_CORES))
	@QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_CMD="openroad -gui -no_init -threads $(NUM_CORES)" RUN_SCRIPT=$(FLOW_DIR)/place/picture.tcl RUN_LOG_NAME_STEM=3_7_picture > /dev/null 2>&1 \
		&& echo "flow: placement picture in $(FLOW_REPORTS)/3_place.png" \
		|| { echo "flow: the placement picture failed, see $(FLOW_LOGS)/3_7_picture.log"; exit 1; }

# cell count by unit, from a second synthesis that keeps every module
flow-cells:
	$(call flow_stage,cells,$(YOSYS_INPUTS),../hier/1_2_yosys.v,do-yosys-canonicalize do-yosys FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0,$(SYNTH_DONT_USE),$(NUM_CORES))
	python3 $(FLOW_DIR)/cells_by_unit.py $(FLOW_WORK)/reports/asap7/sce/hier/synth_stat.txt $(FLOW_REPORTS)/synth_stat.txt | tee $(FLOW_REPORTS)/cells_by_unit.rpt

# synthesis through global placement, then the checks that stop a landing
# The landing run keeps its own results (variant ci) and places without the
# timing and routability passes, which the checks do not need and which take
# two thirds of the time.
CI_SETTINGS = FLOW_VARIANT=ci NUM_CORES=$(CI_CORES) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

flow-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk ci-checks $(CI_SETTINGS); \
	status=$$?; \
	echo "flow-ci: $$(( $$(date +%s) - start )) s on $(CI_CORES) threads"; \
	exit $$status

ci-checks: flow-global-place
	@failed=0; \
	for mode in func shift; do \
		SCE_CI_MODE=$$mode $(ORFS) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(REPAIR_DONT_USE)" run \
			RUN_SCRIPT=$(FLOW_DIR)/ci.tcl RUN_LOG_NAME_STEM=ci_$$mode > /dev/null 2>&1; \
		status=$$?; \
		grep -E '^(PASS|FAIL|NOT CHECKED) ' $(FLOW_LOGS)/ci_$$mode.log; \
		if [ $$status -ne 0 ] || ! grep -q '^CHECKS DONE' $(FLOW_LOGS)/ci_$$mode.log; then \
			echo "FAIL $$mode checks did not finish, see $(FLOW_LOGS)/ci_$$mode.log"; failed=1; \
		fi; \
		if grep -q '^FAIL ' $(FLOW_LOGS)/ci_$$mode.log; then failed=1; fi; \
	done; \
	exit $$failed

# floorplan and scan rules on the placed block
check-floorplan: flow-place
	$(SCE_ROOT)/scripts/check_floorplan.sh $(FLOW_PLACED_ODB) $(FLOW_DIR)/config.mk

# The rule script must reject a floorplan with an R90 macro, a flip-flop in the
# keep-out and settings that route on M9. This target passes only if it does.
check-floorplan-bad:
	@bad=$(SCE_ROOT)/tests/cases/floorplan_bad; \
	$(SCE_ROOT)/scripts/check_floorplan.sh $$bad/sce_bad.def $$bad/settings.mk > $(FLOW_WORK)/check_floorplan_bad.log 2>&1; \
	status=$$?; \
	cat $(FLOW_WORK)/check_floorplan_bad.log; \
	for line in "FAIL keep-out" "FAIL macro orientation and grid" "FAIL routing layers"; do \
		if ! grep -q "^$$line" $(FLOW_WORK)/check_floorplan_bad.log; then \
			echo "check-floorplan-bad: expected '$$line'"; exit 1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi; \
	echo "check-floorplan-bad: the check failed as expected"
