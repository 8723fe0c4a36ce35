SIGNOFF ?= signoff
CONFIG := signoff/sce.toml
PYTHON ?= python3
export BUILD := build

.PHONY: all test model cases cases-check bench mutants function coverage xcheck xcheck-bad next-error-bad core-reset-errors async-reads async-reads-bad early early-ci check-floorplan-ci scan-shift scan-shift-bad own-checks own-checks-bad clock-stages estimate-bias layer-fit layer-segments check-floorplan-final check-floorplan-chain-bad signoff lock clean

all: test

-include flow/flow.mk

# reference model
model:
	$(PYTHON) model/test_sce_model.py

cases:
	$(PYTHON) model/sce_cases.py

cases-check:
	$(PYTHON) model/sce_cases.py --check

# testbench and checks on the sources
lock:
	$(SIGNOFF) run $(CONFIG) --only lock --out $(BUILD)/signoff/lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

# the function group as CI runs it, since the RTL freeze with coverage
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

coverage:
	$(SIGNOFF) run $(CONFIG) --only design,bench,coverage --out $(BUILD)/signoff/coverage

xcheck:
	bash scripts/xcheck.sh

# the four-state check must reject a copy of the RTL with a reset removed
xcheck-bad:
	rm -rf $(BUILD)/xcheck-bad
	mkdir -p $(BUILD)/xcheck-bad/rtl
	cp rtl/*.sv $(BUILD)/xcheck-bad/rtl/
	sed -i '0,/if (!cfg_rst_n)/s//if (1'"'"'b0)/' $(BUILD)/xcheck-bad/rtl/sce_cfg.sv
	if bash scripts/xcheck.sh --rtl $(BUILD)/xcheck-bad/rtl --out $(BUILD)/xcheck-bad/out; then \
		echo "xcheck-bad: the check passed an RTL without the cfg reset"; exit 1; \
	else \
		echo "xcheck-bad: the check failed as expected"; \
	fi

# the bench's lost-error run must pass on the RTL and fail on a copy with the
# earlier error crossing (a per-job level seen on its rising edge)
next-error-bad:
	bash scripts/next_error_bad.sh

# the bench's core-reset run after cleared errors, with the core-reset flag at
# the third cfg_clk edge, must pass on the RTL and fail on a copy whose error
# crossing sees the flag only through its synchronizer
core-reset-errors:
	bash scripts/core_reset_errors.sh

# flip-flops that sample the asynchronously set core-reset flag, which only its
# synchronizer may do
async-reads:
	$(PYTHON) scripts/async_reads.py

# the check must reject a copy of the RTL whose control logic reads the flag
# directly, and exit 1 for it (2 means that it could not run)
async-reads-bad:
	rm -rf $(BUILD)/async-reads-bad
	mkdir -p $(BUILD)/async-reads-bad/rtl
	cp rtl/*.sv $(BUILD)/async-reads-bad/rtl/
	sed -i 's/? core_rst_n_pin : core_rst_n_synced;/? core_rst_n_pin : core_rst_n_flag;/' $(BUILD)/async-reads-bad/rtl/sce_cfg.sv
	grep -q '? core_rst_n_pin : core_rst_n_flag;' $(BUILD)/async-reads-bad/rtl/sce_cfg.sv
	status=0; $(PYTHON) scripts/async_reads.py --rtl $(BUILD)/async-reads-bad/rtl --out $(BUILD)/async-reads-bad/out || status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "async-reads-bad: the check failed as expected"; \
	else \
		echo "async-reads-bad: the check ended with $$status, not with a finding"; exit 1; \
	fi

# placed databases against the constraints and taps, and the floorplan rules
CI_PLACED_ODB := $(BUILD)/flow/results/asap7/sce/ci/3_3_place_gp.odb
PLACED_ODB := $(BUILD)/flow/results/asap7/sce/base/3_place.odb

early: flow-place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

early-ci:
	test -f $(CI_PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) --early $(CI_PLACED_ODB) --out $(BUILD)/signoff/early-ci

CI_LEGAL_ODB := $(BUILD)/flow/results/asap7/sce/ci/3_ci_legal.odb

check-floorplan-ci:
	test -f $(CI_PLACED_ODB)
	rm -f $(CI_LEGAL_ODB)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(CURDIR)/$(BUILD)/flow FLOW_VARIANT=ci NUM_CORES=$${NUM_CORES:-4} \
		run RUN_SCRIPT=$(CURDIR)/flow/ci_legalize.tcl RUN_LOG_NAME_STEM=ci_legalize > $(BUILD)/ci_legalize.log 2>&1 \
		|| { tail -20 $(BUILD)/ci_legalize.log; exit 1; }
	grep -q '^LEGALIZED' $(BUILD)/ci_legalize.log
	bash scripts/check_floorplan.sh $(CI_LEGAL_ODB) flow/config.mk

# scan shift through every chain of a netlist with scan_en switched by the
# tester's rule, and its rejection of broken chains and of a late scan_en
SIGNOFF_VARIANT ?= eco
SCAN_NETLIST ?= $(BUILD)/flow/results/asap7/sce/$(SIGNOFF_VARIANT)/6_final.v
SCAN_REPORT ?= $(BUILD)/flow/reports/asap7/sce/$(SIGNOFF_VARIANT)/scan_chains.rpt

scan-shift:
	bash scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT)

scan-shift-bad:
	bash scripts/scan_shift.sh --bad $(SCAN_NETLIST) $(SCAN_REPORT)

# the project's own figures on the finished block (SLVT share, utilization,
# layer RC against extraction, path correlation, stage margins), and their
# rejection of bad inputs: an SLVT copy of the placed block, a 50% utilization
# limit, an M3 table 10% high, an estimate from a table 1.5 times the
# platform's, and the SLVT copy as the placement stage
OWN_RESULTS ?= $(BUILD)/flow/results/asap7/sce/$(SIGNOFF_VARIANT)
OWN_SETUP_MARGIN := $(shell sed -n 's/^export SETUP_SLACK_MARGIN *= *//p' flow/backend.mk)
OWN_GRT_SETUP_MARGIN := $(shell sed -n 's/^export SCE_GRT_SETUP_SLACK_MARGIN *= *//p' flow/backend.mk)
OWN_PLACE_SETUP_MARGIN := $(shell sed -n 's/^repair_timing_helper -setup -setup_margin \([0-9]*\)$$/\1/p' flow/place/repair.tcl)
OWN_MARGINS = SETUP_SLACK_MARGIN=$(OWN_SETUP_MARGIN) SCE_GRT_SETUP_SLACK_MARGIN=$(OWN_GRT_SETUP_MARGIN) \
	SCE_PLACE_SETUP_SLACK_MARGIN=$(OWN_PLACE_SETUP_MARGIN)

own-checks:
	$(OWN_MARGINS) bash scripts/own_checks.sh all $(OWN_RESULTS)

own-checks-bad:
	$(OWN_MARGINS) bash scripts/own_checks.sh bad $(OWN_RESULTS)

# stage delays of both clock trees after extraction, the basis of the
# specification's insertion targets (a report, not a check)
clock-stages:
	bash scripts/own_checks.sh clock_stages $(OWN_RESULTS)

# the bias of the tree-stage and global-route estimates against extraction,
# by net length and along the 200 worst paths (a report, not a check)
estimate-bias:
	bash scripts/own_checks.sh estimate_bias $(OWN_RESULTS)

# the layer table by a fit across layers, beside the per-net figures of the
# last own-checks (a report, not a check)
layer-fit:
	bash scripts/own_checks.sh layer_fit $(OWN_RESULTS)

# report: the layer RC table against every signal net's RC segments by layer
layer-segments:
	bash scripts/own_checks.sh layer_segments $(OWN_RESULTS)

# the floorplan and scan rules on the routed block
check-floorplan-final:
	bash scripts/check_floorplan.sh $(OWN_RESULTS)/6_final.odb flow/config.mk

# The chain rule must reject a copy of the routed block with one scan input off
# its chain. This target passes only if it does.
check-floorplan-chain-bad:
	mkdir -p $(BUILD)/check-chain-bad
	SCE_CHAIN_IN=$(OWN_RESULTS)/6_final.odb SCE_CHAIN_OUT=$(BUILD)/check-chain-bad/broken.odb \
		openroad -no_init -no_splash -exit tests/cases/floorplan_bad/break_chain.tcl > $(BUILD)/check-chain-bad/break.log 2>&1
	bash scripts/check_floorplan.sh $(BUILD)/check-chain-bad/broken.odb flow/config.mk > $(BUILD)/check-chain-bad/check.log 2>&1; \
	cat $(BUILD)/check-chain-bad/check.log; \
	if grep -q '^FAIL scan chains' $(BUILD)/check-chain-bad/check.log; then \
		echo "check-floorplan-chain-bad: the chain rule failed as expected"; \
	else \
		echo "check-floorplan-chain-bad: the chain rule passed a broken chain"; exit 1; \
	fi

# hand-off views of the routed block in build/handoff/, the rejection of bad
# abstracts and models, and the two-engine timing (not run by make signoff)
.PHONY: handoff handoff-bad two-engines
handoff: flow-handoff
handoff-bad: flow-handoff-bad
two-engines: flow-two-engines

# the level from a clean checkout: the flow to GDS and its slew repair, the
# sign-off run, the hand-off views and the project's own checks on the result
signoff: flow-eco
	@status=0; \
	$(SIGNOFF) run $(CONFIG) || status=1; \
	$(MAKE) --no-print-directory handoff || { echo "signoff: handoff failed"; status=1; }; \
	for target in handoff-bad check-floorplan-final check-floorplan-chain-bad scan-shift scan-shift-bad own-checks own-checks-bad xcheck xcheck-bad; do \
		$(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# the project's checks, as run by CI on every landing
test:
	bash scripts/run_tests.sh

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow
