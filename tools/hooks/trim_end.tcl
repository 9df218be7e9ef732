# laypnr: after the hold buffer trim, before filler cells

# Timing repair on extracted wires once more, for paths that the trim left under
# the hold margin
repair_routed_timing -rounds 2 -setup_margin $setup_margin(route) -hold_margin $hold_margin($level) \
    -extract_args [list -ext_model_file $extraction_rules] -fill_share 0.002 \
    -repair_args [expr {$level eq "voq_quad" ? {-few_cells} : {}}]
