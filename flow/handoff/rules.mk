# hand-off views of a routed variant, built into build/handoff/VARIANT
HANDOFF_VARIANT ?= eco
HANDOFF_CORES ?= 4
HANDOFF_RESULTS = $(FLOW_WORK)/results/asap7/sce/$(HANDOFF_VARIANT)
HANDOFF_REPORTS = $(FLOW_WORK)/reports/asap7/sce/$(HANDOFF_VARIANT)
HANDOFF_LOGS = $(FLOW_WORK)/logs/asap7/sce/$(HANDOFF_VARIANT)
HANDOFF_DIR ?= $(SCE_ROOT)/build/handoff/$(HANDOFF_VARIANT)
HANDOFF_ORFS = $(call ORFS_WITH,$(FLOW_DIR)/handoff.mk) FLOW_VARIANT=$(HANDOFF_VARIANT) \
	NUM_CORES=$(HANDOFF_CORES) SCE_HANDOFF_DIR=$(HANDOFF_DIR)
# each mode at each corner, with the sessions of a step run side by side
HANDOFF_JOBS = func_ss func_tt func_ff shift_ss shift_tt shift_ff
HANDOFF_JOB_CORES ?= 2

# one OpenROAD session
# arguments: log name, script, corners, further settings
define handoff_session
	@start=$$(date +%s); \
	$(HANDOFF_ORFS) CORNERS="$(3)" $(4) run RUN_SCRIPT=$(FLOW_DIR)/handoff/$(2) \
		RUN_LOG_NAME_STEM=handoff_$(1) > /dev/null 2>&1 \
		|| { echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/handoff_$(1).log"; exit 1; }; \
	echo "handoff: $(1) took $$(( $$(date +%s) - start )) s"
endef

# one session for every mode and corner, all at once
# arguments: step name, script, further settings
define handoff_jobs
	@start=$$(date +%s); pids=""; \
	for job in $(HANDOFF_JOBS); do \
		corner=$$(case $${job#*_} in ss) echo slow;; tt) echo typical;; ff) echo fast;; esac); \
		$(HANDOFF_ORFS) NUM_CORES=$(HANDOFF_JOB_CORES) CORNERS=$$corner SCE_HANDOFF_MODE=$${job%_*} $(3) \
			run RUN_SCRIPT=$(FLOW_DIR)/handoff/$(2) RUN_LOG_NAME_STEM=handoff_$(1)_$$job > /dev/null 2>&1 & \
		pids="$$pids $$!:$$job"; \
	done; \
	failed=0; \
	for entry in $$pids; do \
		wait $${entry%%:*} || { echo "handoff: $(1) $${entry#*:} failed, see $(HANDOFF_LOGS)/handoff_$(1)_$${entry#*:}.log"; failed=1; }; \
	done; \
	test $$failed = 0 && echo "handoff: $(1) took $$(( $$(date +%s) - start )) s for $(words $(HANDOFF_JOBS)) sessions"
endef

.PHONY: flow-handoff flow-handoff-bad

flow-handoff:
	@for file in 6_final.odb 6_final.spef 6_final.def 6_final.gds; do \
		test -f $(HANDOFF_RESULTS)/$$file || { echo "handoff: $(HANDOFF_RESULTS)/$$file is missing"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/work
	$(call handoff_session,layout,layout.tcl,slow)
	$(call handoff_session,sdc_func,sdc.tcl,slow typical fast,SCE_HANDOFF_MODE=func)
	$(call handoff_session,sdc_shift,sdc.tcl,slow typical fast,SCE_HANDOFF_MODE=shift)
	$(call handoff_jobs,block,views.tcl)
	$(call handoff_jobs,characterize,characterize.tcl)
	@for job in $(HANDOFF_JOBS); do \
		python3 $(FLOW_DIR)/handoff/write_models.py $(HANDOFF_DIR)/work/characterize_$$job.tsv \
			$${job#*_} $${job%_*} $(HANDOFF_DIR) > /dev/null || exit 1; \
	done
	$(call handoff_jobs,model,model.tcl)
	@failed=0; \
	for job in $(HANDOFF_JOBS); do \
		for condition in "" _driven; do \
			python3 $(FLOW_DIR)/handoff/compare_arcs.py $(HANDOFF_DIR)/work/block_$$job$$condition.tsv \
				$(HANDOFF_DIR)/work/model_$$job$$condition.tsv "$${job%_*} $${job#*_}$${condition:+, driven}" \
				$(HANDOFF_DIR)/arcs_$$job$$condition.rpt || failed=1; \
		done; \
	done; \
	test $$failed = 0 || echo "handoff: a model lies outside its bounds, see arcs_*.rpt"
	@cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/sce.gds
	@cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/sce.spef
	@python3 $(SCE_ROOT)/scripts/check_lef_pins.py $(HANDOFF_DIR)/sce.lef $(HANDOFF_RESULTS)/6_final.def \
		> $(HANDOFF_DIR)/lef_pins.log; \
	status=$$?; cat $(HANDOFF_DIR)/lef_pins.log; exit $$status
	@python3 $(FLOW_DIR)/handoff/manifest.py $(HANDOFF_RESULTS) $(HANDOFF_DIR)
	@failed=0; \
	for report in $(HANDOFF_DIR)/arcs_*.rpt; do \
		grep -q '^outside the bounds: 0$$' $$report && grep -q '^timed on one side only: 0$$' $$report || failed=1; \
	done; \
	test $$failed = 0 || { echo "handoff: views in $(HANDOFF_DIR), with models outside their bounds"; exit 1; }
	@echo "handoff: views in $(HANDOFF_DIR)"

HANDOFF_BAD = $(SCE_ROOT)/build/handoff-bad

# The pin check must reject copies of the abstract with a pin on another
# layer, a pin of the other direction, a pin left out and the supply pins on
# M8. The model comparison must reject a model whose early tables are its late
# ones and a model whose checks leave out the block's derate.
flow-handoff-bad:
	@test -f $(HANDOFF_DIR)/sce.lef || { echo "handoff-bad: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@awk '/^  PIN m_out_tvalid$$/ {pin = 1} pin && /LAYER M4/ {sub(/M4/, "M5"); pin = 0} {print}' \
		$(HANDOFF_DIR)/sce.lef > $(HANDOFF_BAD)/layer.lef
	@awk '/^  PIN cfg_ack$$/ {pin = 1} pin && /DIRECTION OUTPUT/ {sub(/OUTPUT/, "INPUT"); pin = 0} {print}' \
		$(HANDOFF_DIR)/sce.lef > $(HANDOFF_BAD)/direction.lef
	@awk '/^  PIN scan_out\[3\]$$/ {skip = 1} !skip {print} /^  END scan_out\[3\]$$/ {skip = 0}' \
		$(HANDOFF_DIR)/sce.lef > $(HANDOFF_BAD)/missing.lef
	@awk '/^  PIN (VDD|VSS)$$/ {pin = 1} /^  END (VDD|VSS)$$/ {pin = 0} pin && /LAYER M9/ {sub(/M9/, "M8")} {print}' \
		$(HANDOFF_DIR)/sce.lef > $(HANDOFF_BAD)/supply.lef
	@failed=0; \
	for bad in layer direction missing supply; do \
		if cmp -s $(HANDOFF_DIR)/sce.lef $(HANDOFF_BAD)/$$bad.lef; then \
			echo "handoff-bad: the $$bad copy was not changed"; failed=1; continue; \
		fi; \
		if python3 $(SCE_ROOT)/scripts/check_lef_pins.py $(HANDOFF_BAD)/$$bad.lef \
			$(HANDOFF_RESULTS)/6_final.def; then \
			echo "handoff-bad: the check passed the $$bad copy"; failed=1; \
		else \
			echo "handoff-bad: the check rejected the $$bad copy as expected"; \
		fi; \
	done; \
	for bad in same-tables underated-checks; do \
		mkdir -p $(HANDOFF_BAD)/$$bad; \
		python3 $(FLOW_DIR)/handoff/write_models.py $(HANDOFF_DIR)/work/characterize_func_ss.tsv ss func \
			$(HANDOFF_BAD)/$$bad --bad $$bad > /dev/null || failed=1; \
		$(HANDOFF_ORFS) CORNERS=slow SCE_HANDOFF_MODE=func SCE_HANDOFF_MODELS=$(HANDOFF_BAD)/$$bad \
			SCE_HANDOFF_TABLE=$(HANDOFF_BAD)/$$bad/model_func_ss.tsv run RUN_SCRIPT=$(FLOW_DIR)/handoff/model.tcl \
			RUN_LOG_NAME_STEM=handoff_bad_$$bad > /dev/null 2>&1 \
			|| { echo "handoff-bad: timing the $$bad model failed"; failed=1; continue; }; \
		if python3 $(FLOW_DIR)/handoff/compare_arcs.py $(HANDOFF_DIR)/work/block_func_ss.tsv \
			$(HANDOFF_BAD)/$$bad/model_func_ss.tsv "bad $$bad, func ss" $(HANDOFF_BAD)/$$bad/arcs.rpt; then \
			echo "handoff-bad: the comparison passed the $$bad model"; failed=1; \
		else \
			echo "handoff-bad: the comparison rejected the $$bad model as expected"; \
		fi; \
	done; \
	exit $$failed

# Two engines linked in a small top level, timed from the models and from the
# netlists with their parasitics, at SS and FF. Not part of make handoff.
.PHONY: flow-two-engines
flow-two-engines:
	@test -f $(HANDOFF_DIR)/sce_ss_late.lib || { echo "two-engines: run make handoff first"; exit 1; }
	@for view in models netlists; do \
		for corner in slow fast; do \
			$(HANDOFF_ORFS) OPENROAD_CMD="sta -exit" CORNERS=$$corner SCE_PAIR_VIEW=$$view \
				run RUN_SCRIPT=$(FLOW_DIR)/handoff/two_engines.tcl RUN_LOG_NAME_STEM=two_engines_$${view}_$$corner \
				> /dev/null 2>&1 || { echo "two-engines: $$view at $$corner failed, see $(HANDOFF_LOGS)/two_engines_$${view}_$$corner.log"; exit 1; }; \
		done; \
	done
	@python3 $(FLOW_DIR)/handoff/two_engines.py $(HANDOFF_DIR)/work/two_engines $(HANDOFF_DIR)/two_engines.rpt
	@cat $(HANDOFF_DIR)/two_engines.rpt
