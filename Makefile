# Gelada-VOQ build

SHELL := /bin/bash

BUILD ?= build
TECH_DIR := $(BUILD)/tech
CELLS_DIR := $(BUILD)/cells
SIGNOFF_EARLY_DIR := $(BUILD)/signoff_early

include tools/tools.mk
include tools/gate_sim.mk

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
	signoff run signoff/voq_port.toml -D build=$(BUILD) --early $< --out $(SIGNOFF_EARLY_DIR)/voq_port

signoff-early-quad: $(QUAD_SYNTH)/voq_quad.v
	signoff run signoff/voq_quad.toml -D build=$(BUILD) --early $< --out $(SIGNOFF_EARLY_DIR)/voq_quad

clean:
	rm -rf $(BUILD)/voq_port $(BUILD)/voq_quad $(TECH_DIR) $(CELLS_DIR) $(SIGNOFF_EARLY_DIR)

# ---------------------------------------------------------------------------
# Layout stages
# Each stage reads the database of the stage before it and writes its own .odb,
# .def and netlist under build/LEVEL/, so any stage can be run again on its own.
# The partition's abstract and timing views come from its routed and extracted
# database, and the top is laid out with them.

LAYOUT_THREADS := 8
FLOW_HOOKS ?= tools/hooks
PORT_DIR := $(BUILD)/voq_port
QUAD_DIR := $(BUILD)/voq_quad
PORT_VIEWS := $(PORT_DIR)/views
FLOW_COMMON := flow/setup.tcl $(CELL_LISTS) flow/tech/rc_fitted_voq_port.tcl flow/tech/rc_fitted_voq_quad.tcl

.PHONY: port-floorplan port-scan port-place port-cts port-groute port-route port-final port-gds port-views \
        quad-floorplan quad-scan quad-place quad-cts quad-groute quad-route quad-final quad-gds quad-views \
        layout pictures check-floorplan check-floorplan-case

# $(call layout_stage,LEVEL,SCRIPT,LOG,MORE_ENVIRONMENT)
layout_stage = mkdir -p $(BUILD)/$(1)/logs && \
    FLOW_LEVEL=$(1) FLOW_TECH=$(TECH_DIR)/$(1) FLOW_RESULTS=$(BUILD)/$(1) \
    FLOW_NETLIST=$(BUILD)/$(1)/synth/$(1).v FLOW_SDC=flow/constraints/$(1).func.sdc \
    FLOW_THREADS=$(LAYOUT_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) $(4) \
    $(PNR) $(PNR_FLAGS) $(2) 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log; test $${PIPESTATUS[0]} -eq 0

QUAD_BLOCKS := FLOW_BLOCKS=voq_port FLOW_BLOCK_VIEWS=$(PORT_VIEWS)

layout: port-gds port-views quad-gds

ROUTE_COMMON := flow/margins.tcl flow/report/stage_reports.tcl flow/report/port_skew.tcl
GDS_MERGE := flow/gds/merge.py

# $(call merge_gds,LEVEL,MORE_GDS,MORE_LEFS)
merge_gds = tech_value() { sed -n "s/^$$1 := //p" $(TECH_DIR)/$(1)/tech.mk; }; \
    python3 $(GDS_MERGE) --tech "$$(tech_value LAYOUT_TECH)" --def $(BUILD)/$(1)/final.def \
        --lef $$(tech_value TECH_LEF) $$(tech_value CELL_LEFS) $$(tech_value MACRO_LEFS) $(3) \
        --gds $$(tech_value CELL_GDS) $(2) --allow-empty 'fake.*' --out $(BUILD)/$(1)/final.gds \
        2>&1 | tee $(BUILD)/$(1)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0

# Partition
port-floorplan: $(PORT_DIR)/1_floorplan.odb
port-scan: $(PORT_DIR)/2_scan_swap.odb
port-place: $(PORT_DIR)/4_place.odb
port-cts: $(PORT_DIR)/5_cts.odb
port-groute: $(PORT_DIR)/6_groute.odb
port-route: $(PORT_DIR)/7_route.odb
port-final: $(PORT_DIR)/final.odb
port-gds: $(PORT_DIR)/final.gds
port-views: $(PORT_VIEWS)/voq_port.lef $(PORT_VIEWS)/voq_port_SS.lib $(PORT_VIEWS)/voq_port_TT.lib $(PORT_VIEWS)/voq_port_FF.lib

$(PORT_DIR)/1_floorplan.odb: $(PORT_SYNTH)/voq_port.v flow/voq_port/floorplan.tcl flow/voq_port/pdn.tcl \
                             $(FLOW_COMMON) $(TECH_DIR)/voq_port/tech.tcl flow/constraints/voq_port.func.sdc
	$(call layout_stage,voq_port,flow/voq_port/floorplan.tcl,1_floorplan)

$(PORT_DIR)/2_scan_swap.odb: $(PORT_DIR)/1_floorplan.odb flow/scan/swap.tcl
	$(call layout_stage,voq_port,flow/scan/swap.tcl,2_scan_swap)

$(PORT_DIR)/4_place.odb: $(PORT_DIR)/2_scan_swap.odb flow/voq_port/place.tcl flow/scan/stitch.tcl \
                         flow/scan/trace.tcl flow/report/cell_counts.tcl flow/margins.tcl flow/hold_allowance.tcl
	$(call layout_stage,voq_port,flow/voq_port/place.tcl,4_place)

$(PORT_DIR)/5_cts.odb: $(PORT_DIR)/4_place.odb flow/voq_port/cts.tcl $(ROUTE_COMMON)
	$(call layout_stage,voq_port,flow/voq_port/cts.tcl,5_cts)

$(PORT_DIR)/6_groute.odb: $(PORT_DIR)/5_cts.odb flow/route/global_route.tcl $(ROUTE_COMMON)
	$(call layout_stage,voq_port,flow/route/global_route.tcl,6_groute)

$(PORT_DIR)/7_route.odb: $(PORT_DIR)/6_groute.odb flow/route/detail_route.tcl $(ROUTE_COMMON) $(FLOW_HOOKS)/droute_end.tcl
	$(call layout_stage,voq_port,flow/route/detail_route.tcl,7_route)

$(PORT_DIR)/7_trim.odb: $(PORT_DIR)/7_route.odb flow/route/hold_trim.tcl $(ROUTE_COMMON) $(FLOW_HOOKS)/trim_end.tcl
	$(call layout_stage,voq_port,flow/route/hold_trim.tcl,7_trim)

$(PORT_DIR)/final.odb: $(PORT_DIR)/7_trim.odb flow/route/finish.tcl $(ROUTE_COMMON)
	$(call layout_stage,voq_port,flow/route/finish.tcl,final)

$(PORT_DIR)/final.gds: $(PORT_DIR)/final.odb $(GDS_MERGE)
	$(call merge_gds,voq_port)

# One corner a session, so that each view has its own corner's clock-to-output
$(PORT_VIEWS)/voq_port.lef $(PORT_VIEWS)/voq_port_SS.lib &: $(PORT_DIR)/final.odb flow/voq_port/views.tcl
	$(call layout_stage,voq_port,flow/voq_port/views.tcl,views_SS,VIEW_CORNER=SS)

$(PORT_VIEWS)/voq_port_%.lib: $(PORT_DIR)/final.odb flow/voq_port/views.tcl
	$(call layout_stage,voq_port,flow/voq_port/views.tcl,views_$*,VIEW_CORNER=$*)

# Top
quad-floorplan: $(QUAD_DIR)/1_floorplan.odb
quad-scan: $(QUAD_DIR)/2_scan_swap.odb
quad-place: $(QUAD_DIR)/4_place.odb
quad-cts: $(QUAD_DIR)/5_cts.odb
quad-groute: $(QUAD_DIR)/6_groute.odb
quad-route: $(QUAD_DIR)/7_route.odb
quad-final: $(QUAD_DIR)/final.odb
quad-gds: $(QUAD_DIR)/final.gds

$(QUAD_DIR)/1_floorplan.odb: $(QUAD_SYNTH)/voq_quad.v flow/voq_quad/floorplan.tcl flow/voq_quad/pdn.tcl \
                             flow/voq_quad/bumps.tcl $(FLOW_COMMON) $(TECH_DIR)/voq_quad/tech.tcl \
                             flow/constraints/voq_quad.func.sdc $(PORT_VIEWS)/voq_port.lef \
                             $(PORT_VIEWS)/voq_port_SS.lib
	$(call layout_stage,voq_quad,flow/voq_quad/floorplan.tcl,1_floorplan,$(QUAD_BLOCKS))

$(QUAD_DIR)/2_scan_swap.odb: $(QUAD_DIR)/1_floorplan.odb flow/scan/swap.tcl
	$(call layout_stage,voq_quad,flow/scan/swap.tcl,2_scan_swap,$(QUAD_BLOCKS))

$(QUAD_DIR)/4_place.odb: $(QUAD_DIR)/2_scan_swap.odb flow/voq_quad/place.tcl flow/scan/stitch.tcl \
                         flow/scan/trace.tcl flow/report/cell_counts.tcl flow/margins.tcl
	$(call layout_stage,voq_quad,flow/voq_quad/place.tcl,4_place,$(QUAD_BLOCKS))

QUAD_VIEW_FILES := $(PORT_VIEWS)/voq_port_SS.lib $(PORT_VIEWS)/voq_port_TT.lib $(PORT_VIEWS)/voq_port_FF.lib

# The shift mode's hold is repaired in a session that reads the shift
# constraints alone, and the stage's reports follow in another.
$(QUAD_DIR)/5_cts.odb: $(QUAD_DIR)/4_place.odb flow/voq_quad/cts.tcl flow/voq_quad/clock_spine.tcl \
                        flow/voq_quad/cts_shift_hold.tcl flow/voq_quad/cts_finish.tcl $(ROUTE_COMMON) \
                        $(QUAD_VIEW_FILES) flow/constraints/voq_quad.shift.sdc
	$(call layout_stage,voq_quad,flow/voq_quad/cts.tcl,5_cts,$(QUAD_BLOCKS))
	$(call layout_stage,voq_quad,flow/voq_quad/cts_shift_hold.tcl,5_cts_shift_hold,$(QUAD_BLOCKS))
	$(call layout_stage,voq_quad,flow/voq_quad/cts_finish.tcl,5_cts_finish,$(QUAD_BLOCKS))

$(QUAD_DIR)/6_groute.odb: $(QUAD_DIR)/5_cts.odb flow/route/global_route.tcl $(ROUTE_COMMON)
	$(call layout_stage,voq_quad,flow/route/global_route.tcl,6_groute,$(QUAD_BLOCKS))

$(QUAD_DIR)/7_route.odb: $(QUAD_DIR)/6_groute.odb flow/route/detail_route.tcl $(ROUTE_COMMON) $(FLOW_HOOKS)/droute_end.tcl
	$(call layout_stage,voq_quad,flow/route/detail_route.tcl,7_route,$(QUAD_BLOCKS))

$(QUAD_DIR)/7_trim.odb: $(QUAD_DIR)/7_route.odb flow/route/hold_trim.tcl $(ROUTE_COMMON) $(FLOW_HOOKS)/trim_end.tcl
	$(call layout_stage,voq_quad,flow/route/hold_trim.tcl,7_trim,$(QUAD_BLOCKS))

$(QUAD_DIR)/final.odb: $(QUAD_DIR)/7_trim.odb flow/route/finish.tcl $(ROUTE_COMMON)
	$(call layout_stage,voq_quad,flow/route/finish.tcl,final,$(QUAD_BLOCKS))

$(QUAD_DIR)/final.gds: $(QUAD_DIR)/final.odb $(PORT_DIR)/final.gds $(GDS_MERGE)
	$(call merge_gds,voq_quad,$(PORT_DIR)/final.gds,$(PORT_VIEWS)/voq_port.lef)

# The top's own views, for the chip, one corner a session like the partition's
QUAD_VIEWS := $(QUAD_DIR)/views

quad-views: $(QUAD_VIEWS)/voq_quad.lef $(QUAD_VIEWS)/voq_quad_SS.lib $(QUAD_VIEWS)/voq_quad_TT.lib $(QUAD_VIEWS)/voq_quad_FF.lib

$(QUAD_VIEWS)/voq_quad.lef $(QUAD_VIEWS)/voq_quad_SS.lib &: $(QUAD_DIR)/final.odb flow/voq_quad/views.tcl $(QUAD_VIEW_FILES)
	$(call layout_stage,voq_quad,flow/voq_quad/views.tcl,views_SS,$(QUAD_BLOCKS) VIEW_CORNER=SS)

$(QUAD_VIEWS)/voq_quad_%.lib: $(QUAD_DIR)/final.odb flow/voq_quad/views.tcl $(QUAD_VIEW_FILES)
	$(call layout_stage,voq_quad,flow/voq_quad/views.tcl,views_$*,$(QUAD_BLOCKS) VIEW_CORNER=$*)

# Pictures of the placed levels, drawn by OpenROAD without a window
pictures: runs/voq_port_placed.png runs/voq_quad_placed.png runs/voq_port_routed.png runs/voq_quad_routed.png

runs/voq_port_placed.png: $(PORT_DIR)/4_place.odb flow/report/picture.tcl flow/report/shrink_picture.py
	FLOW_TECH=$(TECH_DIR)/voq_port PICTURE_DEF=$(PORT_DIR)/4_place.def PICTURE_FILE=$@ PICTURE_SHRINK=2 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/report/picture.tcl

runs/voq_quad_placed.png: $(QUAD_DIR)/4_place.odb flow/report/picture.tcl flow/report/shrink_picture.py
	FLOW_TECH=$(TECH_DIR)/voq_quad PICTURE_DEF=$(QUAD_DIR)/4_place.def PICTURE_FILE=$@ PICTURE_SHRINK=3 \
	    PICTURE_LEFS=$(PORT_VIEWS)/voq_port.lef QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/report/picture.tcl

runs/voq_port_routed.png: $(PORT_DIR)/final.odb flow/report/picture.tcl flow/report/shrink_picture.py
	FLOW_TECH=$(TECH_DIR)/voq_port PICTURE_DEF=$(PORT_DIR)/final.def PICTURE_FILE=$@ PICTURE_SHRINK=2 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/report/picture.tcl

runs/voq_quad_routed.png: $(QUAD_DIR)/final.odb flow/report/picture.tcl flow/report/shrink_picture.py
	FLOW_TECH=$(TECH_DIR)/voq_quad PICTURE_DEF=$(QUAD_DIR)/final.def PICTURE_FILE=$@ PICTURE_SHRINK=3 \
	    PICTURE_LEFS=$(PORT_VIEWS)/voq_port.lef QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/report/picture.tcl

# Floorplan and scan targets of the placed levels, and the check seen to fail on a
# partition whose rx_data[0] pin was moved to the east edge
check-floorplan: $(PORT_DIR)/4_place.odb $(QUAD_DIR)/4_place.odb check-floorplan-case check-bumps
	CHECK_LEVEL=voq_port CHECK_TECH=$(TECH_DIR)/voq_port CHECK_DEF=$(PORT_DIR)/4_place.def \
	    openroad -no_init -no_splash -exit flow/check/floorplan_check.tcl
	CHECK_LEVEL=voq_quad CHECK_TECH=$(TECH_DIR)/voq_quad CHECK_DEF=$(QUAD_DIR)/4_place.def \
	    CHECK_LEFS=$(PORT_VIEWS)/voq_port.lef openroad -no_init -no_splash -exit flow/check/floorplan_check.tcl

# The sign-off configuration reads the bump map from its committed copy, which must
# equal the one that the top's floorplan writes. A moved feed point must fail.
.PHONY: check-bumps check-bumps-case
check-bumps: $(QUAD_DIR)/1_floorplan.odb check-bumps-case
	diff -u signoff/voq_quad.bumps.toml $(QUAD_DIR)/bumps.toml

check-bumps-case: $(QUAD_DIR)/1_floorplan.odb
	sed '0,/\["M9", /s//["M9", 1/' $(QUAD_DIR)/bumps.toml > $(QUAD_DIR)/bumps_moved.toml
	! diff -q signoff/voq_quad.bumps.toml $(QUAD_DIR)/bumps_moved.toml

check-floorplan-case: $(PORT_DIR)/4_place.odb
	CHECK_TECH=$(TECH_DIR)/voq_port CASE_SOURCE=$(PORT_DIR)/4_place.def CASE_OUTPUT=$(PORT_DIR)/pin_moved.def \
	    openroad -no_init -no_splash -exit tests/cases/floorplan_pin_moved.tcl
	! CHECK_LEVEL=voq_port CHECK_TECH=$(TECH_DIR)/voq_port CHECK_DEF=$(PORT_DIR)/pin_moved.def \
	    openroad -no_init -no_splash -exit flow/check/floorplan_check.tcl > $(PORT_DIR)/pin_moved.log 2>&1
	grep -q "FAIL pin rx_data\[0\] is not on the west edge" $(PORT_DIR)/pin_moved.log
	CASE_SOURCE=$(PORT_DIR)/4_place.odb CHECK_SCRIPT=flow/check/placed_checks.tcl \
	    $(PNR) $(PNR_FLAGS) tests/cases/placed_checks_broken.tcl > $(PORT_DIR)/placed_broken.log 2>&1
	grep -q "macros .* overlap" $(PORT_DIR)/placed_broken.log
	grep -q "is not on a GROUND net" $(PORT_DIR)/placed_broken.log

# Shift hold at the top: the stage stops unless every scan port has a hold
# path. The case reads the functional constraints ahead of the shift ones, whose
# false paths hide those ports, and must stop.
.PHONY: check-shift-hold-case
SHIFT_CASE_DIR := $(QUAD_DIR)/case_shift_over_functional

check-shift-hold-case: $(QUAD_DIR)/5_cts.odb tests/cases/shift_hold_over_functional.tcl flow/voq_quad/cts_shift_hold.tcl
	mkdir -p $(SHIFT_CASE_DIR)
	cp $(QUAD_DIR)/5_cts_tree.odb $(SHIFT_CASE_DIR)/
	$(call layout_stage,voq_quad,tests/cases/shift_hold_over_functional.tcl,case_shift_over_functional,$(QUAD_BLOCKS) \
	    FLOW_RESULTS=$(SHIFT_CASE_DIR) CHECK_SCRIPT=flow/voq_quad/cts_shift_hold.tcl)
	grep -q "^shift hold failed as it should: shift hold: no hold path at .*scan_in\[20\]" \
	    $(QUAD_DIR)/logs/case_shift_over_functional.log
	grep -q "^shift hold failed as it should: shift hold: no hold path at .*scan_out\[20\]" \
	    $(QUAD_DIR)/logs/case_shift_over_functional.log

# Routed levels: every net routed, and no router violation or negative slack
# that signoff/pending does not list. The case cuts one net's wire and must fail.
.PHONY: check-routed check-routed-case

check-routed: $(PORT_DIR)/final.odb $(QUAD_DIR)/final.odb check-routed-case
	CHECK_LEVEL=voq_port CHECK_RESULTS=$(PORT_DIR) $(PNR) $(PNR_FLAGS) flow/check/routed_checks.tcl
	CHECK_LEVEL=voq_quad CHECK_RESULTS=$(QUAD_DIR) $(PNR) $(PNR_FLAGS) flow/check/routed_checks.tcl

check-routed-case: $(PORT_DIR)/final.odb
	CASE_SOURCE=$(PORT_DIR) CASE_OUTPUT=$(PORT_DIR)/case_net_cut $(PNR) $(PNR_FLAGS) tests/cases/routed_net_cut.tcl
	! CHECK_LEVEL=voq_port CHECK_RESULTS=$(PORT_DIR)/case_net_cut $(PNR) $(PNR_FLAGS) flow/check/routed_checks.tcl \
	    > $(PORT_DIR)/case_net_cut.log 2>&1
	grep -q "^FAIL net .* has no wire" $(PORT_DIR)/case_net_cut.log

# ---------------------------------------------------------------------------
# Continuous integration
# The README's test command. Every step must pass; a check that cannot run
# fails the target.

SIGNOFF_CI_DIR := $(BUILD)/signoff_ci

.PHONY: ci ci-function ci-dests ci-layout ci-early ci-equiv ci-gate

ci: ci-function ci-dests ci-layout ci-early ci-equiv ci-gate

ci-function:
	signoff run signoff/voq_quad.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_DIR)/voq_quad_function
	signoff run signoff/voq_port.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_DIR)/voq_port_function

ci-dests:
	bash tests/run_dests.sh

ci-layout: layout check-floorplan check-shift-hold-case check-routed pictures flat-timing check-targets

ci-gate: ci-layout
	$(MAKE) scan-shift four-state scan-shift-case four-state-case

ci-equiv: ci-layout
	$(MAKE) equiv equiv-case

ci-early: ci-layout
	signoff run signoff/voq_port.toml -D build=$(BUILD) --early $(PORT_DIR)/4_place.def --out $(SIGNOFF_CI_DIR)/voq_port_early
	signoff run signoff/voq_quad.toml -D build=$(BUILD) --early $(QUAD_DIR)/4_place.def --out $(SIGNOFF_CI_DIR)/voq_quad_early

# Equivalence of the layout's last netlist against the RTL
include tools/equiv.mk

# Flat timing and the routed targets that sign-off does not measure
include flow/checks.mk

# Wire RC and stage margins against extraction, run by hand after a layout change
include flow/correlation.mk

# Scan shift through every chain and the four-state run after reset, on the
# routed netlists
include tests/gate/gate.mk

# ---------------------------------------------------------------------------
# Sign-off and hand-off
# make signoff takes every level from the RTL to GDS, runs the project's own
# checks on the result and then the sign-off command on each level, partition
# first, since the top's run needs the partition's report.

SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_JOBS := 4
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a run after a change
# that moves the recorded figures, and the record check then compares nothing.
SIGNOFF_FLAGS :=
HANDOFF_DIR := $(BUILD)/handoff

.PHONY: signoff signoff-own signoff-port signoff-port-run signoff-quad handoff

signoff: signoff-own signoff-port signoff-quad handoff check-handoff

signoff-own: layout
	$(MAKE) check-floorplan check-shift-hold-case check-routed flat-timing check-targets equiv scan-shift four-state

# The top's run needs the partition's report of the same build, whatever its
# verdict, so the partition's verdict is judged in a target of its own.
signoff-port-run: layout
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/voq_port.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/voq_port; \
	    echo $$? > $(SIGNOFF_DIR)/voq_port.exit

signoff-port: signoff-port-run
	test "$$(cat $(SIGNOFF_DIR)/voq_port.exit)" = 0

# The top's power, ir and levels checks read the partition's report.
signoff-quad: layout signoff-port-run check-bumps
	signoff run signoff/voq_quad.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/voq_quad

# The recorded figures that the sign-off command compares, rewritten by hand
# from the reports of the last whole runs once those runs are recorded
.PHONY: record-figures
record-figures:
	python3 flow/report/record_figures.py --record runs/signoff.csv --reports $(SIGNOFF_DIR)

# GDS, abstract, timing views, netlist, parasitics and constraints of each level.
# The kit has one set of extraction rules, so one SPEF serves every corner.
HANDOFF_CORNERS := SS TT FF

# $(call hand_off,LEVEL,LEVEL_DIR,VIEWS_DIR)
hand_off = mkdir -p $(HANDOFF_DIR)/$(1) && \
    cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds && \
    cp $(3)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef && \
    $(foreach corner,$(HANDOFF_CORNERS),cp $(3)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib &&) \
    cp $(2)/final.v $(HANDOFF_DIR)/$(1)/$(1).v && \
    cp $(2)/final.spef $(HANDOFF_DIR)/$(1)/$(1).spef && \
    cp $(2)/final.def $(HANDOFF_DIR)/$(1)/$(1).def && \
    cp flow/constraints/$(1).func.sdc flow/constraints/$(1).shift.sdc $(HANDOFF_DIR)/$(1)/

handoff: layout quad-views
	rm -rf $(HANDOFF_DIR)
	$(call hand_off,voq_port,$(PORT_DIR),$(PORT_VIEWS))
	$(call hand_off,voq_quad,$(QUAD_DIR),$(QUAD_VIEWS))

# Hand-off views read back
# Each level's abstract and Liberty must load into a clean OpenROAD session,
# and its port slack on its own views must agree with the routed level's at
# every corner within HANDOFF_LIMIT, in ps. The cases must fail: a Liberty cut
# short, and one whose tx0_valid comes 50 ps later than routed.
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
HANDOFF_LIMIT := 5
HANDOFF_THREADS := 4
HANDOFF_READ_CHECKS := $(addprefix check-handoff-read-,$(LEVELS))
HANDOFF_PORT_CHECKS := $(addprefix check-handoff-voq_port-,$(HANDOFF_CORNERS))
HANDOFF_QUAD_CHECKS := $(addprefix check-handoff-voq_quad-,$(HANDOFF_CORNERS))
HANDOFF_SCRIPTS := flow/handoff/port_slack.tcl flow/handoff/routed_ports.tcl flow/handoff/view_ports.tcl \
                   flow/handoff/compare_ports.tcl flow/handoff/read_back.tcl

.PHONY: check-handoff check-handoff-case $(HANDOFF_READ_CHECKS) $(HANDOFF_PORT_CHECKS) $(HANDOFF_QUAD_CHECKS)

check-handoff: $(HANDOFF_READ_CHECKS) $(HANDOFF_PORT_CHECKS) $(HANDOFF_QUAD_CHECKS) check-handoff-case

# $(call read_back,LEVEL,VIEWS_DIR,LOG)
read_back = mkdir -p $(dir $(3)) && HANDOFF_LEVEL=$(1) HANDOFF_VIEWS=$(2) HANDOFF_TECH=$(TECH_DIR)/$(1)/tech.tcl \
    HANDOFF_DEF=$(HANDOFF_DIR)/$(1)/$(1).def openroad -no_init -no_splash -exit flow/handoff/read_back.tcl > $(3) 2>&1

$(HANDOFF_READ_CHECKS): check-handoff-read-%: handoff $(HANDOFF_SCRIPTS)
	$(call read_back,$*,$(HANDOFF_DIR)/$*,$(HANDOFF_CHECK_DIR)/$*_read_back.log) \
	    || { cat $(HANDOFF_CHECK_DIR)/$*_read_back.log; false; }
	cat $(HANDOFF_CHECK_DIR)/$*_read_back.log
	! grep -E '^\[(WARNING|ERROR)' $(HANDOFF_CHECK_DIR)/$*_read_back.log

# The routed side counts a port as resting on an SRAM when its worst path passes
# one, also inside a partition, from the partition's own table.
HANDOFF_ROUTED_TABLES := $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/$(level)_$(corner)_routed.txt))
.SECONDARY: $(HANDOFF_ROUTED_TABLES)

$(HANDOFF_CHECK_DIR)/voq_port_%_routed.txt: $(PORT_DIR)/final.odb flow/handoff/routed_ports.tcl flow/handoff/port_slack.tcl
	$(call layout_stage,voq_port,flow/handoff/routed_ports.tcl,handoff_routed_$*,HANDOFF_CORNER=$* HANDOFF_OUTPUT=$(HANDOFF_CHECK_DIR))

$(HANDOFF_CHECK_DIR)/voq_quad_%_routed.txt: $(QUAD_DIR)/final.odb flow/handoff/routed_ports.tcl flow/handoff/port_slack.tcl \
                                            $(HANDOFF_CHECK_DIR)/voq_port_%_routed.txt
	$(call layout_stage,voq_quad,flow/handoff/routed_ports.tcl,handoff_routed_$*,$(QUAD_BLOCKS) HANDOFF_CORNER=$* \
	    HANDOFF_OUTPUT=$(HANDOFF_CHECK_DIR) HANDOFF_BLOCK_TABLES=$(HANDOFF_CHECK_DIR)/voq_port_$*_routed.txt)

# $(call view_ports,LEVEL,CORNER,VIEWS_DIR,OUTPUT_DIR)
view_ports = mkdir -p $(4) && HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_VIEWS=$(3) HANDOFF_OUTPUT=$(4) \
    HANDOFF_TECH=$(TECH_DIR)/$(1)/tech.tcl HANDOFF_SDC=flow/constraints/$(1).func.sdc \
    openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff/view_ports.tcl > $(4)/$(1)_$(2)_views.log 2>&1 \
    || { tail -n 20 $(4)/$(1)_$(2)_views.log; false; }

# $(call compare_ports,LEVEL,CORNER,VIEWS_OUTPUT_DIR)
compare_ports = tclsh flow/handoff/compare_ports.tcl $(HANDOFF_CHECK_DIR)/$(1)_$(2)_routed.txt $(3)/$(1)_$(2)_views.txt \
    $(HANDOFF_LIMIT) $(3)/$(1)_$(2)_ports.rpt

$(HANDOFF_PORT_CHECKS): check-handoff-voq_port-%: handoff $(HANDOFF_SCRIPTS) $(HANDOFF_CHECK_DIR)/voq_port_%_routed.txt
	$(call view_ports,voq_port,$*,$(HANDOFF_DIR)/voq_port,$(HANDOFF_CHECK_DIR))
	$(call compare_ports,voq_port,$*,$(HANDOFF_CHECK_DIR))

$(HANDOFF_QUAD_CHECKS): check-handoff-voq_quad-%: handoff $(HANDOFF_SCRIPTS) $(HANDOFF_CHECK_DIR)/voq_quad_%_routed.txt
	$(call view_ports,voq_quad,$*,$(HANDOFF_DIR)/voq_quad,$(HANDOFF_CHECK_DIR))
	$(call compare_ports,voq_quad,$*,$(HANDOFF_CHECK_DIR))

HANDOFF_CASE_DIR := $(HANDOFF_CHECK_DIR)/cases

check-handoff-case: handoff $(HANDOFF_SCRIPTS) tests/cases/liberty_corrupted.py $(HANDOFF_CHECK_DIR)/voq_quad_SS_routed.txt
	rm -rf $(HANDOFF_CASE_DIR) && mkdir -p $(HANDOFF_CASE_DIR)/truncated $(HANDOFF_CASE_DIR)/delayed
	cp $(HANDOFF_DIR)/voq_quad/voq_quad.lef $(HANDOFF_DIR)/voq_quad/voq_quad_*.lib $(HANDOFF_CASE_DIR)/truncated/
	python3 tests/cases/liberty_corrupted.py truncated $(HANDOFF_DIR)/voq_quad/voq_quad_SS.lib $(HANDOFF_CASE_DIR)/truncated/voq_quad_SS.lib
	! { $(call read_back,voq_quad,$(HANDOFF_CASE_DIR)/truncated,$(HANDOFF_CASE_DIR)/truncated.log); }
	grep -q "voq_quad_SS.lib line .*syntax error" $(HANDOFF_CASE_DIR)/truncated.log
	cp $(HANDOFF_DIR)/voq_quad/voq_quad.lef $(HANDOFF_CASE_DIR)/delayed/
	python3 tests/cases/liberty_corrupted.py delayed $(HANDOFF_DIR)/voq_quad/voq_quad_SS.lib $(HANDOFF_CASE_DIR)/delayed/voq_quad_SS.lib
	$(call view_ports,voq_quad,SS,$(HANDOFF_CASE_DIR)/delayed,$(HANDOFF_CASE_DIR))
	! $(call compare_ports,voq_quad,SS,$(HANDOFF_CASE_DIR)) > $(HANDOFF_CASE_DIR)/delayed.log
	grep -q "^FAIL tx0_valid max: views" $(HANDOFF_CASE_DIR)/delayed.log
