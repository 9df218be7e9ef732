# Equivalence of each level's last netlist against its RTL, by eqcheck

ifndef PORT_SYNTH
$(error tools/equiv.mk must be included after the synthesis rules)
endif

PORT_NETLIST ?= $(BUILD)/voq_port/final.v
QUAD_NETLIST ?= $(BUILD)/voq_quad/final.v
EQUIV_DIR := $(BUILD)/equiv
EQUIV_CHECK := THREADS=$(TOOL_THREADS) SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) bash tools/equiv/check.sh
EQUIV_INPUTS := tools/equiv/check.sh tools/equiv/remove_ports.py

.PHONY: equiv equiv-port equiv-quad equiv-case

equiv: equiv-port equiv-quad

equiv-port: $(PORT_NETLIST) $(PORT_SYNTH)/voq_port.v $(BUILD)/voq_port/rtl.f $(EQUIV_INPUTS) tools/equiv/voq_port.yaml
	$(EQUIV_CHECK) voq_port $(PORT_NETLIST) $(PORT_SYNTH) $(TECH_DIR)/voq_port/tech.tcl \
	    $(BUILD)/voq_port/rtl.f $(EQUIV_DIR)/voq_port

# The partitions are black boxes here, compared at their pins like the SRAMs
equiv-quad: $(QUAD_NETLIST) $(QUAD_SYNTH)/voq_quad.v $(BUILD)/voq_quad/rtl.f $(EQUIV_INPUTS) tools/equiv/voq_quad.yaml
	$(EQUIV_CHECK) voq_quad $(QUAD_NETLIST) $(QUAD_SYNTH) $(TECH_DIR)/voq_quad/tech.tcl \
	    $(BUILD)/voq_quad/rtl.f $(EQUIV_DIR)/voq_quad --blackbox voq_port

# Bad input: the partition's netlist with an AND2 before the SRAM write data made
# an OR2. Only exit code 1, a proven difference, passes the case.
equiv-case: $(PORT_NETLIST) $(PORT_SYNTH)/voq_port.v $(BUILD)/voq_port/rtl.f $(EQUIV_INPUTS) \
            tools/equiv/voq_port.yaml tests/cases/netlist_gate_changed.py
	@mkdir -p $(EQUIV_DIR)
	python3 tests/cases/netlist_gate_changed.py $(PORT_NETLIST) $(EQUIV_DIR)/gate_changed.v wd_in
	$(EQUIV_CHECK) voq_port $(EQUIV_DIR)/gate_changed.v $(PORT_SYNTH) $(TECH_DIR)/voq_port/tech.tcl \
	    $(BUILD)/voq_port/rtl.f $(EQUIV_DIR)/gate_changed; test $$? -eq 1
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_DIR)/gate_changed/eqcheck.out
	grep -q "Found difference for PO: .*wd_in" $(EQUIV_DIR)/gate_changed/eqcheck.log
