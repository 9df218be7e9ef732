# Flat timing across the levels. Included at the end of the Makefile, after the
# layout stages. Every input can be named on make's command line, to judge
# another run's files.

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

FLAT_INPUTS := FLAT_TOP_TECH FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TOP_SUMMARY \
               FLAT_PARTITION_TECH FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_PARTITION_SUMMARY FLAT_SDC
FLAT_ENVIRONMENT = $(foreach name,$(FLAT_INPUTS),$(name)=$($(name)))
FLAT_FILES = $(foreach name,$(FLAT_INPUTS),$($(name)))

# The final stage writes these along with its database.
$(PORT_DIR)/final.v $(PORT_DIR)/final.spef $(PORT_DIR)/reports/final_summary.rpt: $(PORT_DIR)/final.odb ;
$(QUAD_DIR)/final.v $(QUAD_DIR)/final.spef $(QUAD_DIR)/reports/final_summary.rpt: $(QUAD_DIR)/final.odb ;

.PHONY: flat-timing flat-timing-case $(addprefix flat-timing-,$(FLAT_CORNERS))

flat-timing: $(addprefix flat-timing-,$(FLAT_CORNERS)) flat-timing-case

$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%: flow/flat/flat_timing.tcl $(FLAT_FILES)
	@mkdir -p $(FLAT_DIR)
	$(FLAT_ENVIRONMENT) FLAT_CORNER=$* FLAT_OUTPUT=$(FLAT_DIR) $(PNR) $(PNR_FLAGS) flow/flat/flat_timing.tcl \
	    2>&1 | tee $(FLAT_DIR)/flat_$*.log; test $${PIPESTATUS[0]} -eq 0

# The case leaves out the SPEF of u_port3 and must fail on its unannotated nets.
flat-timing-case: flow/flat/flat_timing.tcl tests/cases/flat_spef_left_out.tcl $(FLAT_FILES)
	@mkdir -p $(FLAT_DIR)/case_spef_left_out
	$(FLAT_ENVIRONMENT) FLAT_CORNER=SS FLAT_OUTPUT=$(FLAT_DIR)/case_spef_left_out CHECK_SCRIPT=flow/flat/flat_timing.tcl \
	    $(PNR) $(PNR_FLAGS) tests/cases/flat_spef_left_out.tcl > $(FLAT_DIR)/case_spef_left_out.log 2>&1
	grep -q "^flat timing: FAIL net of u_port3/" $(FLAT_DIR)/case_spef_left_out.log
