# Flat timing across the levels, and the routed targets that sign-off does not
# measure. Included at the end of the Makefile, after the layout stages. Every
# input can be named on make's command line, to judge another run's files.

# ---------------------------------------------------------------------------
# Flat timing, one corner a session

FLAT_DIR ?= $(BUILD)/flat
FLAT_CORNERS := SS FF
FLAT_TOP_TECH ?= $(TECH_DIR)/voq_quad/tech.tcl
FLAT_TOP_NETLIST ?= $(QUAD_DIR)/final.v
FLAT_TOP_SPEF ?= $(QUAD_DIR)/final.spef
FLAT_TOP_SUMMARY ?= $(QUAD_DIR)/reports/final_summary.rpt
FLAT_PARTITION_TECH ?= $(TECH_DIR)/voq_port/tech.tcl
FLAT_PARTITION_NETLIST ?= $(PORT_DIR)/final.v
FLAT_PARTITION_SPEF ?= $(PORT_DIR)/final.spef
FLAT_PARTITION_SUMMARY ?= $(PORT_DIR)/reports/final_summary.rpt
FLAT_SDC ?= flow/constraints/voq_quad.func.sdc
FLAT_PARTITION_VIEWS ?= $(PORT_VIEWS)

FLAT_INPUTS := FLAT_TOP_TECH FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TOP_SUMMARY \
               FLAT_PARTITION_TECH FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_PARTITION_SUMMARY FLAT_SDC
FLAT_ENVIRONMENT = $(foreach name,$(FLAT_INPUTS),$(name)=$($(name)))
FLAT_FILES = $(foreach name,$(FLAT_INPUTS),$($(name)))

# The final stage writes these along with its database.
# Naming them here also keeps make from taking the DEF for an intermediate file of
# the correlation rules and deleting it.
$(PORT_DIR)/final.v $(PORT_DIR)/final.spef $(PORT_DIR)/final.def $(PORT_DIR)/reports/final_summary.rpt: $(PORT_DIR)/final.odb ;
$(QUAD_DIR)/final.v $(QUAD_DIR)/final.spef $(QUAD_DIR)/final.def $(QUAD_DIR)/reports/final_summary.rpt: $(QUAD_DIR)/final.odb ;

.PHONY: flat-timing flat-timing-case $(addprefix flat-timing-,$(FLAT_CORNERS))

flat-timing: $(addprefix flat-timing-,$(FLAT_CORNERS)) flat-timing-case

# The port budgets count from the pin that the top has on the partition's
# views, so each corner first times the top on them.
$(FLAT_DIR)/port_budgets_%.sdc: flow/flat/port_budgets.tcl $(FLAT_TOP_TECH) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SDC) \
                                $(FLAT_PARTITION_VIEWS)/voq_port.lef $(FLAT_PARTITION_VIEWS)/voq_port_%.lib
	@mkdir -p $(FLAT_DIR)
	$(FLAT_ENVIRONMENT) FLAT_PARTITION_VIEWS=$(FLAT_PARTITION_VIEWS) FLAT_CORNER=$* FLAT_PORT_BUDGETS=$@ \
	    $(PNR) $(PNR_FLAGS) flow/flat/port_budgets.tcl 2>&1 | tee $(FLAT_DIR)/port_budgets_$*.log; test $${PIPESTATUS[0]} -eq 0

$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%: flow/flat/flat_timing.tcl $(FLAT_FILES) $(FLAT_DIR)/port_budgets_%.sdc \
                                            signoff/pending
	@mkdir -p $(FLAT_DIR)
	$(FLAT_ENVIRONMENT) FLAT_CORNER=$* FLAT_OUTPUT=$(FLAT_DIR) FLAT_PORT_BUDGETS=$(FLAT_DIR)/port_budgets_$*.sdc \
	    $(PNR) $(PNR_FLAGS) flow/flat/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/flat_$*.log; test $${PIPESTATUS[0]} -eq 0

# The cases leave out the SPEF of u_port3 or the budget of one port, or tighten
# clk_core until setup and hold miss at SS, and each must fail.
flat-timing-case: flow/flat/flat_timing.tcl tests/cases/flat_spef_left_out.tcl tests/cases/flat_budget_left_out.tcl \
                  tests/cases/flat_clock_tightened.tcl $(FLAT_FILES) $(FLAT_DIR)/port_budgets_SS.sdc
	@mkdir -p $(FLAT_DIR)/case_spef_left_out $(FLAT_DIR)/case_budget_left_out $(FLAT_DIR)/case_clock_tightened
	$(FLAT_ENVIRONMENT) FLAT_CORNER=SS FLAT_OUTPUT=$(FLAT_DIR)/case_spef_left_out FLAT_PORT_BUDGETS=$(FLAT_DIR)/port_budgets_SS.sdc \
	    CHECK_SCRIPT=flow/flat/flat_timing.tcl \
	    $(PNR) $(PNR_FLAGS) tests/cases/flat_spef_left_out.tcl > $(FLAT_DIR)/case_spef_left_out.log 2>&1
	grep -q "^flat timing: FAIL net of u_port3/" $(FLAT_DIR)/case_spef_left_out.log
	$(FLAT_ENVIRONMENT) FLAT_CORNER=SS FLAT_OUTPUT=$(FLAT_DIR)/case_budget_left_out FLAT_PORT_BUDGETS=$(FLAT_DIR)/port_budgets_SS.sdc \
	    CHECK_SCRIPT=flow/flat/flat_timing.tcl \
	    $(PNR) $(PNR_FLAGS) tests/cases/flat_budget_left_out.tcl > $(FLAT_DIR)/case_budget_left_out.log 2>&1
	grep -q "^flat timing failed as it should: flat timing: the port delays in .* are not those of " $(FLAT_DIR)/case_budget_left_out.log
	$(FLAT_ENVIRONMENT) FLAT_CORNER=SS FLAT_OUTPUT=$(FLAT_DIR)/case_clock_tightened FLAT_PENDING=/dev/null FLAT_PORT_BUDGETS=$(FLAT_DIR)/port_budgets_SS.sdc \
	    CHECK_SCRIPT=flow/flat/flat_timing.tcl \
	    $(PNR) $(PNR_FLAGS) tests/cases/flat_clock_tightened.tcl > $(FLAT_DIR)/case_clock_tightened.log 2>&1
	grep -q "^flat timing SS: FAIL setup WNS -" $(FLAT_DIR)/case_clock_tightened.log
	grep -q "^flat timing SS: FAIL hold WNS -" $(FLAT_DIR)/case_clock_tightened.log
	grep -q "^flat timing failed as it should: flat timing SS: 2 failures$$" $(FLAT_DIR)/case_clock_tightened.log

# ---------------------------------------------------------------------------
# Routed targets: partition utilization, channels between partitions, SLVT
# share and cell counts, each on the final database

TARGETS_DIR ?= $(BUILD)/targets
ROUTED_PORT_DB ?= $(PORT_DIR)/final.odb
ROUTED_QUAD_DB ?= $(QUAD_DIR)/final.odb

# $(call routed_target,SCRIPT,DATABASE,LEVEL)
routed_target = mkdir -p $(TARGETS_DIR)/$(3) && CHECK_DB=$(2) CHECK_OUTPUT=$(TARGETS_DIR)/$(3) \
    $(PNR) $(PNR_FLAGS) flow/check/$(1).tcl 2>&1 | tee $(TARGETS_DIR)/$(3)/$(1).log; test $${PIPESTATUS[0]} -eq 0

# $(call routed_case,CASE,SCRIPT,DATABASE,NAME,MORE_ENVIRONMENT)
routed_case = mkdir -p $(TARGETS_DIR)/case_$(4) && CASE_SOURCE=$(3) CHECK_SCRIPT=flow/check/$(2).tcl \
    CHECK_OUTPUT=$(TARGETS_DIR)/case_$(4) $(5) $(PNR) $(PNR_FLAGS) tests/cases/$(1).tcl > $(TARGETS_DIR)/case_$(4).log 2>&1

.PHONY: check-targets check-utilization check-channels check-slvt check-cell-counts check-targets-case

check-targets: check-utilization check-channels check-slvt check-cell-counts check-targets-case

check-utilization: flow/check/routed_utilization.tcl $(ROUTED_PORT_DB)
	$(call routed_target,routed_utilization,$(ROUTED_PORT_DB),voq_port)

check-channels: flow/check/routed_channels.tcl $(ROUTED_QUAD_DB)
	$(call routed_target,routed_channels,$(ROUTED_QUAD_DB),voq_quad)

check-slvt: flow/check/routed_slvt.tcl flow/report/cell_counts.tcl $(ROUTED_PORT_DB) $(ROUTED_QUAD_DB)
	$(call routed_target,routed_slvt,$(ROUTED_PORT_DB),voq_port)
	$(call routed_target,routed_slvt,$(ROUTED_QUAD_DB),voq_quad)

check-cell-counts: flow/check/routed_cell_counts.tcl flow/report/cell_counts.tcl $(ROUTED_PORT_DB) $(ROUTED_QUAD_DB)
	$(call routed_target,routed_cell_counts,$(ROUTED_PORT_DB),voq_port)
	$(call routed_target,routed_cell_counts,$(ROUTED_QUAD_DB),voq_quad)

# Bad inputs, one for each check: 10,000 wide buffers in the partition, the top's
# own cell ceiling in added buffers, every cell swapped to SLVT, and u_port1
# moved 13 um south
check-targets-case: $(ROUTED_PORT_DB) $(ROUTED_QUAD_DB)
	$(call routed_case,routed_cells_added,routed_utilization,$(ROUTED_PORT_DB),utilization,CASE_MASTER=BUFx16f_ASAP7_75t_L CASE_COUNT=10000 CHECK_PENDING=/dev/null)
	grep -q "^utilization voq_port: FAIL" $(TARGETS_DIR)/case_utilization.log
	$(call routed_case,routed_cells_added,routed_cell_counts,$(ROUTED_QUAD_DB),cell_counts,CASE_MASTER=BUFx2_ASAP7_75t_R CASE_COUNT=72000)
	grep -q "^cell counts voq_quad: FAIL .* over the ceiling" $(TARGETS_DIR)/case_cell_counts.log
	$(call routed_case,routed_vt_swapped,routed_slvt,$(ROUTED_PORT_DB),slvt)
	grep -q "^SLVT voq_port: FAIL" $(TARGETS_DIR)/case_slvt.log
	$(call routed_case,routed_channel_widened,routed_channels,$(ROUTED_QUAD_DB),channels)
	grep -q "^channels voq_quad: FAIL channel u_port1 to u_port0 is .* um wide" $(TARGETS_DIR)/case_channels.log
