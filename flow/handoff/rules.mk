# hand-off views of a routed variant, built into build/handoff/VARIANT
HANDOFF_VARIANT ?= eco
HANDOFF_CORES ?= 4
HANDOFF_RESULTS = $(FLOW_WORK)/results/asap7/sce/$(HANDOFF_VARIANT)
HANDOFF_REPORTS = $(FLOW_WORK)/reports/asap7/sce/$(HANDOFF_VARIANT)
HANDOFF_LOGS = $(FLOW_WORK)/logs/asap7/sce/$(HANDOFF_VARIANT)
HANDOFF_DIR ?= $(SCE_ROOT)/build/handoff/$(HANDOFF_VARIANT)
HANDOFF_ORFS = $(call ORFS_WITH,$(FLOW_DIR)/handoff.mk) FLOW_VARIANT=$(HANDOFF_VARIANT) \
	NUM_CORES=$(HANDOFF_CORES) SCE_HANDOFF_DIR=$(HANDOFF_DIR)

# one OpenROAD session
# arguments: log name, script, corners, further settings
define handoff_session
	@start=$$(date +%s); \
	$(HANDOFF_ORFS) CORNERS="$(3)" $(4) run RUN_SCRIPT=$(FLOW_DIR)/handoff/$(2) \
		RUN_LOG_NAME_STEM=handoff_$(1) > /dev/null 2>&1 \
		|| { echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/handoff_$(1).log"; exit 1; }; \
	echo "handoff: $(1) took $$(( $$(date +%s) - start )) s"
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
	$(call handoff_session,ss,views.tcl,slow)
	$(call handoff_session,tt,views.tcl,typical)
	$(call handoff_session,ff,views.tcl,fast)
	$(call handoff_session,ss_model,model.tcl,slow)
	$(call handoff_session,tt_model,model.tcl,typical)
	$(call handoff_session,ff_model,model.tcl,fast)
	@for corner in ss tt ff; do \
		python3 $(FLOW_DIR)/handoff/compare_arcs.py $(HANDOFF_DIR)/work/block_$$corner.tsv \
			$(HANDOFF_DIR)/work/model_$$corner.tsv $$corner $(HANDOFF_DIR)/arcs_$$corner.rpt || exit 1; \
		python3 $(FLOW_DIR)/handoff/model_ports.py $(HANDOFF_DIR)/sce_$$corner.lib $(HANDOFF_DIR)/ports_$$corner.rpt || exit 1; \
	done
	@cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/sce.gds
	@cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/sce.spef
	@python3 $(SCE_ROOT)/scripts/check_lef_pins.py $(HANDOFF_DIR)/sce.lef $(HANDOFF_RESULTS)/6_final.def \
		--supply-layers M8 > $(HANDOFF_DIR)/lef_pins.log; \
	status=$$?; cat $(HANDOFF_DIR)/lef_pins.log; exit $$status
	@python3 $(FLOW_DIR)/handoff/manifest.py $(HANDOFF_RESULTS) $(HANDOFF_DIR)
	@echo "handoff: views in $(HANDOFF_DIR)"

HANDOFF_BAD = $(SCE_ROOT)/build/handoff-bad

# The pin check must reject copies of the abstract with a pin on another
# layer, a pin of the other direction, and a pin left out.
flow-handoff-bad:
	@test -f $(HANDOFF_DIR)/sce.lef || { echo "handoff-bad: run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_BAD)
	@awk '/^  PIN m_out_tvalid$$/ {pin = 1} pin && /LAYER M4/ {sub(/M4/, "M5"); pin = 0} {print}' \
		$(HANDOFF_DIR)/sce.lef > $(HANDOFF_BAD)/layer.lef
	@awk '/^  PIN cfg_ack$$/ {pin = 1} pin && /DIRECTION OUTPUT/ {sub(/OUTPUT/, "INPUT"); pin = 0} {print}' \
		$(HANDOFF_DIR)/sce.lef > $(HANDOFF_BAD)/direction.lef
	@awk '/^  PIN scan_out\[3\]$$/ {skip = 1} !skip {print} /^  END scan_out\[3\]$$/ {skip = 0}' \
		$(HANDOFF_DIR)/sce.lef > $(HANDOFF_BAD)/missing.lef
	@failed=0; \
	for bad in layer direction missing; do \
		if cmp -s $(HANDOFF_DIR)/sce.lef $(HANDOFF_BAD)/$$bad.lef; then \
			echo "handoff-bad: the $$bad copy was not changed"; failed=1; continue; \
		fi; \
		if python3 $(SCE_ROOT)/scripts/check_lef_pins.py $(HANDOFF_BAD)/$$bad.lef \
			$(HANDOFF_RESULTS)/6_final.def --supply-layers M8; then \
			echo "handoff-bad: the check passed the $$bad copy"; failed=1; \
		else \
			echo "handoff-bad: the check rejected the $$bad copy as expected"; \
		fi; \
	done; \
	exit $$failed
