# Wire RC and stage margins from the routed levels, against OpenRCX
# Each level is extracted from its final DEF, its per-layer R and C are fitted to
# that extraction into rc_fitted_LEVEL.tcl, and the setup slack of every
# stage is compared with the extracted slack at SS. CORRELATION_INPUT can point at
# another build's level folders and CORRELATION_RUN names that run in the fitted
# files.

CORRELATION_INPUT ?= $(BUILD)
CORRELATION_TECH ?= $(TECH_DIR)
CORRELATION_DIR ?= $(BUILD)/correlation
CORRELATION_RUN ?= $(CORRELATION_INPUT) at commit $(shell git rev-parse --short HEAD)
CORRELATION_VIEWS ?= $(CORRELATION_INPUT)/voq_port/views
# The fitted files and the margins that the input's stages read, which are judged
CORRELATION_FLOW_RC ?= flow/tech
CORRELATION_MARGINS ?= flow/margins.tcl
CORRELATION_STAGES := 4_place 5_cts 6_groute final
CORRELATION_SCRIPTS := flow/correlation/extract.py flow/correlation/fit_rc.py \
                       flow/correlation/stage_slack.tcl flow/correlation/slack_drift.py \
                       flow/correlation/tables.py

correlation_layers.voq_port := M2-M6
correlation_layers.voq_quad := M2-M7
correlation_lefs.voq_quad := $(CORRELATION_VIEWS)/voq_port.lef
correlation_blocks.voq_quad := FLOW_BLOCKS=voq_port FLOW_BLOCK_VIEWS=$(CORRELATION_VIEWS)

.PHONY: correlation correlation-case
.PRECIOUS: $(CORRELATION_DIR)/%/final_rcx.spef $(CORRELATION_DIR)/%/net_lengths.tsv \
          $(foreach stage,$(CORRELATION_STAGES),$(CORRELATION_DIR)/%/slack/$(stage).tsv)

correlation: $(CORRELATION_DIR)/rc_fitted_voq_port.tcl $(CORRELATION_DIR)/rc_fitted_voq_quad.tcl \
             $(CORRELATION_DIR)/rc_table.rst $(CORRELATION_DIR)/slack_table.rst

# The layout stages read the fitted files in flow/tech/, so a new fit reaches them
# only by this step, taken by hand once its run is recorded. Fitting them in place
# would make every layout stage depend on its own result.
.PHONY: correlation-update
correlation-update: $(CORRELATION_DIR)/rc_fitted_voq_port.tcl $(CORRELATION_DIR)/rc_fitted_voq_quad.tcl
	cp $^ flow/tech/

# Extraction and lengths by layer
$(CORRELATION_DIR)/%/final_rcx.spef $(CORRELATION_DIR)/%/net_lengths.tsv &: \
        $(CORRELATION_INPUT)/%/final.def flow/correlation/extract.py $(CORRELATION_TECH)/%/tech.tcl
	@mkdir -p $(CORRELATION_DIR)/$*
	tech_value() { sed -n "s/^$$1 := //p" $(CORRELATION_TECH)/$*/tech.mk; }; \
	openroad -python -no_splash -exit flow/correlation/extract.py \
	    --lef $$(tech_value TECH_LEF) $$(tech_value CELL_LEFS) $$(tech_value MACRO_LEFS) $(correlation_lefs.$*) \
	    --def $< --rules $$(sed -n 's/^set extraction_rules //p' $(CORRELATION_TECH)/$*/tech.tcl) \
	    --cut-resistance $$(sed -n 's/^set cut_resistance {\(.*\)}/\1/p' $(CORRELATION_TECH)/$*/tech.tcl) \
	    --spef $(CORRELATION_DIR)/$*/final_rcx.spef --lengths $(CORRELATION_DIR)/$*/net_lengths.tsv \
	    --threads $(TOOL_THREADS) 2>&1 | tee $(CORRELATION_DIR)/$*/extract.log; test $${PIPESTATUS[0]} -eq 0

# Fitted RC
$(CORRELATION_DIR)/rc_fitted_%.tcl $(CORRELATION_DIR)/%/rc_summary.tsv &: \
        $(CORRELATION_DIR)/%/final_rcx.spef $(CORRELATION_DIR)/%/net_lengths.tsv flow/correlation/fit_rc.py \
        $(CORRELATION_FLOW_RC)/rc_fitted_%.tcl
	python3 flow/correlation/fit_rc.py --level $* --lengths $(CORRELATION_DIR)/$*/net_lengths.tsv \
	    --spef $(CORRELATION_DIR)/$*/final_rcx.spef --platform $(CORRELATION_TECH)/$*/rc.tcl \
	    --flow $(CORRELATION_FLOW_RC)/rc_fitted_$*.tcl --layers $(correlation_layers.$*) --run "$(CORRELATION_RUN)" \
	    --output $(CORRELATION_DIR)/rc_fitted_$*.tcl --summary $(CORRELATION_DIR)/$*/rc_summary.tsv

# Endpoint slacks per stage, the last on the OpenRCX parasitics
$(CORRELATION_DIR)/%/slack/4_place.tsv $(CORRELATION_DIR)/%/slack/5_cts.tsv \
$(CORRELATION_DIR)/%/slack/6_groute.tsv $(CORRELATION_DIR)/%/slack/final.tsv &: \
        $(CORRELATION_DIR)/%/final_rcx.spef flow/correlation/stage_slack.tcl $(FLOW_COMMON) \
        $(CORRELATION_MARGINS) flow/hold_allowance.tcl \
        $(foreach stage,$(CORRELATION_STAGES),$(CORRELATION_INPUT)/%/$(stage).odb)
	@mkdir -p $(CORRELATION_DIR)/$*/slack
	for stage in $(CORRELATION_STAGES); do \
	    FLOW_LEVEL=$* FLOW_TECH=$(CORRELATION_TECH)/$* FLOW_RESULTS=$(CORRELATION_INPUT)/$* \
	    FLOW_SDC=flow/constraints/$*.func.sdc FLOW_THREADS=$(TOOL_THREADS) $(correlation_blocks.$*) \
	    CORRELATION_STAGE=$$stage CORRELATION_SPEF=$(CORRELATION_DIR)/$*/final_rcx.spef \
	    CORRELATION_OUT=$(CORRELATION_DIR)/$*/slack/$$stage.tsv \
	    $(PNR) $(PNR_FLAGS) flow/correlation/stage_slack.tcl > $(CORRELATION_DIR)/$*/slack/$$stage.log 2>&1 \
	    || { tail -20 $(CORRELATION_DIR)/$*/slack/$$stage.log; exit 1; }; \
	done

$(CORRELATION_DIR)/%/slack_drift.tsv: $(foreach stage,$(CORRELATION_STAGES),$(CORRELATION_DIR)/%/slack/$(stage).tsv) \
                                      flow/correlation/slack_drift.py $(CORRELATION_MARGINS)
	python3 flow/correlation/slack_drift.py --level $* --slack-dir $(CORRELATION_DIR)/$*/slack \
	    --margins $(CORRELATION_MARGINS) --output $@

# Tables for the run record
$(CORRELATION_DIR)/rc_table.rst $(CORRELATION_DIR)/slack_table.rst &: \
        $(CORRELATION_DIR)/voq_port/rc_summary.tsv $(CORRELATION_DIR)/voq_quad/rc_summary.tsv \
        $(CORRELATION_DIR)/voq_port/slack_drift.tsv $(CORRELATION_DIR)/voq_quad/slack_drift.tsv flow/correlation/tables.py
	python3 flow/correlation/tables.py --rc $(CORRELATION_DIR)/voq_port/rc_summary.tsv $(CORRELATION_DIR)/voq_quad/rc_summary.tsv \
	    --slack $(CORRELATION_DIR)/voq_port/slack_drift.tsv $(CORRELATION_DIR)/voq_quad/slack_drift.tsv \
	    --out $(CORRELATION_DIR)

# Bad input: the partition's lengths against the top's extraction, whose nets
# mostly do not match, must stop the fit.
correlation-case: $(CORRELATION_DIR)/voq_port/net_lengths.tsv $(CORRELATION_DIR)/voq_quad/final_rcx.spef
	! python3 flow/correlation/fit_rc.py --level voq_port --lengths $(CORRELATION_DIR)/voq_port/net_lengths.tsv \
	    --spef $(CORRELATION_DIR)/voq_quad/final_rcx.spef --platform $(CORRELATION_TECH)/voq_port/rc.tcl \
	    --flow $(CORRELATION_FLOW_RC)/rc_fitted_voq_port.tcl --layers M2-M6 --run case --output $(CORRELATION_DIR)/case_rc.tcl --summary $(CORRELATION_DIR)/case_rc.tsv \
	    > $(CORRELATION_DIR)/case.log 2>&1
	grep -q "nets are not in" $(CORRELATION_DIR)/case.log
