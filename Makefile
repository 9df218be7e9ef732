# Gelada-VOQ build

SHELL := /bin/bash

BUILD ?= build
TECH_DIR := $(BUILD)/tech
CELLS_DIR := $(BUILD)/cells
SIGNOFF_EARLY_DIR := $(BUILD)/signoff_early

include tools/tools.mk

LEVELS := voq_port voq_quad
RTL_SOURCES := $(wildcard rtl/*/*.v)
CELL_LISTS := flow/cells/dont_use.tcl flow/cells/clock_cells.tcl

.PHONY: all tech cells synth-port synth-quad bench model lint signoff-early \
        signoff-early-port signoff-early-quad clean

all: synth-port synth-quad

# Technology set-up and cell lists
tech: $(TECH_DIR)/voq_port/tech.tcl $(TECH_DIR)/voq_quad/tech.tcl

$(TECH_DIR)/voq_port/tech.tcl $(TECH_DIR)/voq_quad/tech.tcl &: flow/tech/make_tech.tcl
	tclsh flow/tech/make_tech.tcl $(TECH_DIR)

cells: $(CELLS_DIR)/dont_use.txt

$(CELLS_DIR)/dont_use.txt: flow/cells/check_cells.tcl $(CELL_LISTS) $(TECH_DIR)/voq_port/tech.tcl
	tclsh flow/cells/check_cells.tcl $(TECH_DIR)/voq_port/tech.tcl $(CELLS_DIR)

# RTL file lists, from the design descriptions
$(BUILD)/%/rtl.f: designs/%.json $(RTL_SOURCES)
	@mkdir -p $(dir $@)
	python3 -c 'import glob, json, sys; print("\n".join(path for pattern in json.load(open(sys.argv[1]))["files"] for path in sorted(glob.glob(pattern))))' $< > $@

# Synthesis
# The partition is synthesized at its RTL's own DESTS. The top takes the partition
# as a black box until its timing views exist (PORT_LIB).
PORT_SYNTH := $(BUILD)/voq_port/synth
QUAD_SYNTH := $(BUILD)/voq_quad/synth
PORT_LIB ?=

synth-port: $(PORT_SYNTH)/voq_port.v

$(PORT_SYNTH)/voq_port.v: $(BUILD)/voq_port/rtl.f $(SYNTH_SCRIPT) $(CELLS_DIR)/dont_use.txt \
                          flow/constraints/voq_port.func.sdc $(TECH_DIR)/voq_port/tech.tcl
	@mkdir -p $(PORT_SYNTH)
	$(call synthesize,voq_port,$<,$(TECH_DIR)/voq_port/tech.tcl,flow/constraints/voq_port.func.sdc,$(PORT_SYNTH)) \
	    2>&1 | tee $(PORT_SYNTH)/synth.log; test $${PIPESTATUS[0]} -eq 0

synth-quad: $(QUAD_SYNTH)/voq_quad.v

$(QUAD_SYNTH)/voq_quad.v: $(BUILD)/voq_quad/rtl.f $(SYNTH_SCRIPT) $(CELLS_DIR)/dont_use.txt \
                          flow/constraints/voq_quad.func.sdc $(TECH_DIR)/voq_quad/tech.tcl $(PORT_LIB)
	@mkdir -p $(QUAD_SYNTH)
	$(call synthesize,voq_quad,$<,$(TECH_DIR)/voq_quad/tech.tcl,flow/constraints/voq_quad.func.sdc,$(QUAD_SYNTH),$(if $(PORT_LIB),block_lib=$(PORT_LIB),blackbox=voq_port)) \
	    2>&1 | tee $(QUAD_SYNTH)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Simulation and protocol models
bench:
	bash tests/run_bench.sh

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing, so no protocol model can run" >&2; exit 1
endif

# RTL lint
lint: $(BUILD)/voq_quad/rtl.f
	$(call lint_rtl,voq_quad,$<,$(wildcard models/*.v))

# Constraints and taps before routing, on each level's synthesized netlist
signoff-early: signoff-early-port signoff-early-quad

signoff-early-port: $(PORT_SYNTH)/voq_port.v
	signoff run signoff/voq_port.toml --early $< --out $(SIGNOFF_EARLY_DIR)/voq_port

signoff-early-quad: $(QUAD_SYNTH)/voq_quad.v
	signoff run signoff/voq_quad.toml --early $< --out $(SIGNOFF_EARLY_DIR)/voq_quad

clean:
	rm -rf $(BUILD)/voq_port $(BUILD)/voq_quad $(TECH_DIR) $(CELLS_DIR) $(SIGNOFF_EARLY_DIR)
