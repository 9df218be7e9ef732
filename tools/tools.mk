# Tool commands and their common options

TOOL_THREADS := 4

# synthesis: $(call synthesize,TOP,FILE_LIST,TECH_TCL,SDC,OUT_DIR,MORE_WORDS)
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synthesize = $(SYNTH) $(SYNTH_SCRIPT) top=$(1) files=$(2) tech=$(3) sdc=$(4) out=$(5) $(6)

# place and route, on OpenROAD's command line and Tcl
PNR       := laypnr
PNR_FLAGS := -no_init -no_splash -exit -threads $(TOOL_THREADS)

# simulation
SIM       := poppy
SIM_FLAGS := --threads $(TOOL_THREADS)

# equivalence
EQCHECK       := eqcheck
EQCHECK_FLAGS := --threads $(TOOL_THREADS)

# RTL lint by the synthesis front end: $(call lint_rtl,TOP,FILE_LIST,CELL_MODELS)
LINT := $(SYNTH) lint
lint_rtl = $(LINT) --rules chip --threads $(TOOL_THREADS) --top $(1) $(addprefix --ours ,$(3)) $$(cat $(2))
