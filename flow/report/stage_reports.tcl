# Timing summary of a stage, over the loaded corners, and the worst paths of each

proc stage_reports {stage} {
    set summary [file join $::reports ${stage}_summary.rpt]
    report_worst_slack -max > $summary
    report_tns -max >> $summary
    report_worst_slack -min >> $summary
    report_tns -min >> $summary
    report_design_area >> $summary
    foreach scene [sta::scenes] {
        set corner [$scene name]
        report_checks -scenes $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap fanout} > [file join $::reports ${stage}_setup_$corner.rpt]
        report_checks -scenes $corner -path_delay min -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap fanout} > [file join $::reports ${stage}_hold_$corner.rpt]
    }
    report_clock_skew > [file join $::reports ${stage}_skew.rpt]
}
