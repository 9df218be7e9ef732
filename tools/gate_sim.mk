# Gate-level simulation: $(call gate_sim,FILE_LIST,PLUSARGS)
# Netlists run from X with the kit's cell models, without their specify blocks.
GATE_SIM_FLAGS := -nospecify --build-threads $(TOOL_THREADS)
gate_sim = $(SIM) sim $(SIM_FLAGS) $(GATE_SIM_FLAGS) -f $(1) --top tb $(2)
