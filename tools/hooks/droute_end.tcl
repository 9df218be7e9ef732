# laypnr: after detailed routing, before filler cells

# Timing repair on extracted wires, with routing and extraction after each round,
# for the last misses that the estimates before routing did not see. At the top
# it changes only a few cells at a time: in full it rebuffered 2,600 nets for 89
# ends at most 17 ps short and took the top over its cell ceiling.
repair_routed_timing -rounds 4 -setup_margin $setup_margin(route) -hold_margin $hold_margin($level) \
    -extract_args [list -ext_model_file $extraction_rules] -fill_share 0.002 \
    -repair_args [expr {$level eq "voq_quad" ? {-few_cells} : {}}]
