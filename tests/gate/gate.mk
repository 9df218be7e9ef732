# Gate-level scan shift and four-state runs of both levels

GATE_DIR := $(BUILD)/gate
PORT_GATE_NETLIST ?= $(BUILD)/voq_port/final.v
QUAD_GATE_NETLIST ?= $(BUILD)/voq_quad/final.v
PORT_SCAN_REPORT ?= $(BUILD)/voq_port/reports/scan_chains.rpt
QUAD_SCAN_REPORT ?= $(BUILD)/voq_quad/reports/scan_chains.rpt
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-shift scan-shift-port scan-shift-quad scan-shift-case \
        four-state four-state-port four-state-quad four-state-case

# Cell models
# The kit models RVT cells only, and the netlists use LVT and SLVT ones, so the
# shims map those names onto the RVT models where they lie.
GATE_SHIMS := $(GATE_DIR)/cell_shims.v
GATE_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(wildcard $(CELL_MODEL_DIR)/empty.v) $(GATE_SHIMS) $(wildcard models/*.v)

$(GATE_SHIMS): tests/gate/cell_shims.py $(wildcard models/*.v)
	@mkdir -p $(GATE_DIR)
	python3 tests/gate/cell_shims.py --kit $(CELL_MODEL_DIR) --models $(wildcard models/*.v) --out $@

# $(call gate_list,FILE_LIST,SOURCES)
gate_list = mkdir -p $(GATE_DIR) && printf '%s\n' $(GATE_MODELS) $(2) > $(1)

# A run passes on exit 0 with its PASS line, and a case passes when its run
# fails with its FAIL line: $(call gate_pass,FILE_LIST,PLUSARGS,LOG,TESTBENCH)
gate_pass = $(call gate_sim,$(1),$(2)) > $(3) 2>&1; status=$$?; \
    grep -E '^(ERROR: .*)?$(4): ' $(3); \
    test $$status -eq 0 && grep -q '^$(4): PASS' $(3) && ! grep -q '$(4): FAIL' $(3)
gate_fail = $(call gate_sim,$(1),$(2)) > $(3) 2>&1; status=$$?; \
    grep -E '$(4): (FAIL|.* mismatches$$)' $(3) | grep -v ' 0 mismatches$$'; \
    test $$status -ne 0 && grep -q '$(4): FAIL' $(3)

# Scan shift
# The top's netlist holds the partitions as black boxes, so the top runs its
# own chains with each partition chain as a wire, and the partitions' chains
# run on the partition's netlist.
scan-shift: scan-shift-port scan-shift-quad scan-shift-case

scan-shift-port: $(GATE_SHIMS)
	python3 tests/gate/chain_lengths.py --report $(PORT_SCAN_REPORT) --netlist $(PORT_GATE_NETLIST) \
	    --chains 4 --out $(GATE_DIR)/scan_port.args
	@$(call gate_list,$(GATE_DIR)/scan_port.f,$(PORT_GATE_NETLIST) tests/gate/scan_shift.sv tests/gate/scan_shift_port.sv)
	$(call gate_pass,$(GATE_DIR)/scan_port.f,$$(cat $(GATE_DIR)/scan_port.args),$(GATE_DIR)/scan_port.log,scan shift)

scan-shift-quad: $(GATE_SHIMS)
	python3 tests/gate/chain_lengths.py --report $(QUAD_SCAN_REPORT) --netlist $(QUAD_GATE_NETLIST) \
	    --chains 21 --through 0-15 --out $(GATE_DIR)/scan_quad.args
	@$(call gate_list,$(GATE_DIR)/scan_quad.f,tests/gate/voq_port_shell.sv $(QUAD_GATE_NETLIST) \
	    tests/gate/scan_shift.sv tests/gate/scan_shift_quad.sv)
	$(call gate_pass,$(GATE_DIR)/scan_quad.f,$$(cat $(GATE_DIR)/scan_quad.args),$(GATE_DIR)/scan_quad.log,scan shift)

# The partition with one scan input left open must fail
scan-shift-case: $(GATE_SHIMS)
	python3 tests/gate/chain_lengths.py --report $(PORT_SCAN_REPORT) --netlist $(PORT_GATE_NETLIST) \
	    --chains 4 --out $(GATE_DIR)/scan_cut.args
	python3 tests/cases/scan_chain_cut.py $(PORT_GATE_NETLIST) $(GATE_DIR)/voq_port_cut.v
	@$(call gate_list,$(GATE_DIR)/scan_cut.f,$(GATE_DIR)/voq_port_cut.v tests/gate/scan_shift.sv tests/gate/scan_shift_port.sv)
	$(call gate_fail,$(GATE_DIR)/scan_cut.f,$$(cat $(GATE_DIR)/scan_cut.args),$(GATE_DIR)/scan_cut.log,scan shift)

# Four-state runs from an all-X start
# The top runs with the partition's netlist in its four instances, because
# its credits and beats come from them.
four-state: four-state-port four-state-quad four-state-case

four-state-port: $(GATE_SHIMS)
	@$(call gate_list,$(GATE_DIR)/four_port.f,$(PORT_GATE_NETLIST) tests/gate/four_state_port.sv)
	$(call gate_pass,$(GATE_DIR)/four_port.f,,$(GATE_DIR)/four_port.log,four state)

four-state-quad: $(GATE_SHIMS)
	@$(call gate_list,$(GATE_DIR)/four_quad.f,$(PORT_GATE_NETLIST) $(QUAD_GATE_NETLIST) tests/gate/four_state_quad.sv)
	$(call gate_pass,$(GATE_DIR)/four_quad.f,,$(GATE_DIR)/four_quad.log,four state)

# Both levels with their resets held off must fail
four-state-case: $(GATE_SHIMS)
	@$(call gate_list,$(GATE_DIR)/four_port_case.f,$(PORT_GATE_NETLIST) tests/gate/four_state_port.sv)
	$(call gate_fail,$(GATE_DIR)/four_port_case.f,+no_reset,$(GATE_DIR)/four_port_no_reset.log,four state)
	@$(call gate_list,$(GATE_DIR)/four_quad_case.f,$(PORT_GATE_NETLIST) $(QUAD_GATE_NETLIST) tests/gate/four_state_quad.sv)
	$(call gate_fail,$(GATE_DIR)/four_quad_case.f,+no_reset,$(GATE_DIR)/four_quad_no_reset.log,four state)
