FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCE_ROOT := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/cells.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(SCE_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
CI_CORES ?= 8

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/sce/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/sce/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/sce/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

SCE_RTL_FILES ?= $(addprefix $(SCE_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SCE_ROOT)/design.json"))["files"]))'))

# The platform sets MAKE_TRACKS and DONT_USE_CELLS unconditionally, so both
# are given on the command line.
ORFS_WITH = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(1) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) SCE_RTL_FILES="$(SCE_RTL_FILES)" \
	MAKE_TRACKS=$(FLOW_DIR)/tech/tracks.tcl
ORFS = $(call ORFS_WITH,$(FLOW_DIR)/config.mk)
ORFS_BACKEND = $(call ORFS_WITH,$(FLOW_DIR)/backend.mk)

# stage inputs, by content
# Synthesis depends on the settings above the floorplan section of config.mk only.
YOSYS_INPUTS = $(SCE_RTL_FILES) $(wildcard $(FLOW_DIR)/synth/*) $(FLOW_STAMPS)/synth_settings.mk $(FLOW_DIR)/cells.mk
SYNTH_INPUTS = $(FLOW_STAMPS)/yosys $(FLOW_DIR)/sdc/sce_func.sdc
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth $(FLOW_DIR)/config.mk $(wildcard $(FLOW_DIR)/floorplan/*.tcl $(FLOW_DIR)/tech/*.tcl)
GLOBAL_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan $(FLOW_DIR)/place/connect.tcl
PLACE_INPUTS = $(FLOW_STAMPS)/global_place $(wildcard $(FLOW_DIR)/place/*.tcl) $(FLOW_DIR)/sdc/sce_flow_limits.sdc
CTS_INPUTS = $(FLOW_STAMPS)/place $(FLOW_DIR)/backend.mk $(wildcard $(FLOW_DIR)/cts/*.tcl) $(FLOW_DIR)/sdc/sce_func.sdc $(FLOW_DIR)/sdc/sce_flow_scan.sdc $(FLOW_DIR)/sdc/sce_flow_limits.sdc
GRT_INPUTS = $(FLOW_STAMPS)/cts $(wildcard $(FLOW_DIR)/route/*.tcl)
ROUTE_INPUTS = $(FLOW_STAMPS)/grt
FINAL_INPUTS = $(FLOW_STAMPS)/route $(wildcard $(FLOW_DIR)/final/*.tcl)

# The ORFS rules compare file dates, and build/ may come back from an earlier
# run, so each stage is redone from the one before whenever the digest of
# its inputs differs from the stamp left by its last good run.
# arguments: stage, inputs, result, ORFS targets, dont-use cells, threads, and
# the ORFS command when it is not the one for the stages up to placement
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@digest=$$(sha256sum $(2)) || exit 1; \
	digest=$$(echo "$$digest" | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW_RESULTS)/$(3) ] && [ "$$digest" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "flow: $(1) is up to date"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1); \
		start=$$(date +%s); \
		$(or $(7),$(ORFS)) NUM_CORES=$(6) DONT_USE_CELLS="$(5)" $(4) || exit 1; \
		echo "$$digest" > $(FLOW_STAMPS)/$(1); \
		echo "flow: $(1) took $$(( $$(date +%s) - start )) s on $(6) threads"; \
	fi
endef

# timing and size report, and the layout picture, of a stage's database
# arguments: database stem, stage, ORFS command
define flow_report
	$(call flow_stage,report_$(1),$(FLOW_STAMPS)/$(2) $(FLOW_DIR)/sdc/sce_func.sdc $(FLOW_DIR)/report/report.tcl,$(1).odb,run RUN_SCRIPT=$(FLOW_DIR)/report/report.tcl RUN_LOG_NAME_STEM=$(1)_report,$(HOLD_DONT_USE),$(NUM_CORES),SCE_REPORT_STAGE=$(1) $(3))
	@SCE_PICTURE_STAGE=$(1) QT_QPA_PLATFORM=offscreen $(3) run OPENROAD_CMD="openroad -gui -no_init -threads $(NUM_CORES)" \
		RUN_SCRIPT=$(FLOW_DIR)/report/picture.tcl RUN_LOG_NAME_STEM=$(1)_picture > /dev/null 2>&1 \
		&& echo "flow: $(1) picture in $(FLOW_REPORTS)/$(1).png" \
		|| { echo "flow: the $(1) picture failed, see $(FLOW_LOGS)/$(1)_picture.log"; exit 1; }
endef

.PHONY: flow-yosys flow-synth flow-floorplan flow-global-place flow-place flow-cts flow-grt flow-route flow-final flow-eco flow-handoff flow-cells flow-ci ci-checks check-floorplan check-floorplan-bad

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
	$(call flow_report,3_place,place,$(ORFS))

# clock tree, with scan stitching ahead of it, then routing and the final views
flow-cts: flow-place
	$(call flow_stage,cts,$(CTS_INPUTS),4_cts.odb,do-4_1_cts do-4_cts,$(HOLD_DONT_USE),$(NUM_CORES),$(ORFS_BACKEND))
	$(call flow_report,4_cts,cts,$(ORFS_BACKEND))
	@SCE_CLOCK_PICTURE_ODB=$(FLOW_RESULTS)/4_cts.odb SCE_CLOCK_PICTURE_SVG=$(FLOW_REPORTS)/4_cts_clock.svg \
		openroad -no_init -no_splash -exit $(FLOW_DIR)/report/clock_picture.tcl > $(FLOW_LOGS)/4_cts_clock_picture.log 2>&1 \
		&& convert $(FLOW_REPORTS)/4_cts_clock.svg -resize 800x -colors 64 $(FLOW_REPORTS)/4_cts_clock.png \
		&& echo "flow: clock tree picture in $(FLOW_REPORTS)/4_cts_clock.png" \
		|| { echo "flow: the clock tree picture failed, see $(FLOW_LOGS)/4_cts_clock_picture.log"; exit 1; }

flow-grt: flow-cts
	$(call flow_stage,grt,$(GRT_INPUTS),5_1_grt.odb,do-5_1_grt,$(HOLD_DONT_USE),$(NUM_CORES),$(ORFS_BACKEND))
	$(call flow_report,5_1_grt,grt,$(ORFS_BACKEND))

flow-route: flow-grt
	$(call flow_stage,route,$(ROUTE_INPUTS),5_2_route.odb,do-5_2_route,$(HOLD_DONT_USE),$(NUM_CORES),$(ORFS_BACKEND))

flow-final: flow-route
	$(call flow_stage,final,$(FINAL_INPUTS),6_final.gds,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(HOLD_DONT_USE),$(NUM_CORES),$(ORFS_BACKEND))
	$(call flow_report,6_final,final,$(ORFS_BACKEND))

# repair on the routed block's extraction (slew, capacitance, setup), as its own variant
ECO_INPUTS = $(FLOW_STAMPS)/final $(FLOW_DIR)/eco/repair_extracted.tcl $(FLOW_DIR)/sdc/sce_func.sdc $(FLOW_DIR)/report/report.tcl
flow-eco: flow-final
	$(call flow_stage,eco,$(ECO_INPUTS),../eco/6_final.gds,run RUN_SCRIPT=$(FLOW_DIR)/eco/repair_extracted.tcl RUN_LOG_NAME_STEM=6_eco do-6_report do-gds FLOW_VARIANT=eco,$(HOLD_DONT_USE),$(NUM_CORES),SCE_ECO_FROM=$(FLOW_RESULTS) SCE_FLOW_DIR=$(FLOW_DIR) $(ORFS_BACKEND))
	@for stage in 3_place 4_1_cts 4_cts 5_1_grt; do ln -f $(FLOW_RESULTS)/$$stage.odb $(FLOW_WORK)/results/asap7/sce/eco/$$stage.odb || exit 1; done
	@cp $(FLOW_REPORTS)/scan_chains.rpt $(FLOW_WORK)/reports/asap7/sce/eco/scan_chains.rpt
	@SCE_REPORT_STAGE=6_final $(ORFS_BACKEND) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(FLOW_DIR)/report/report.tcl RUN_LOG_NAME_STEM=6_final_report > /dev/null 2>&1 \
		&& cat $(FLOW_WORK)/reports/asap7/sce/eco/6_final_summary.rpt \
		|| { echo "flow: the eco report failed"; exit 1; }

# hand-off views of the routed block
include $(FLOW_DIR)/handoff/rules.mk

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
