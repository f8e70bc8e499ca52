# worst slack and total negative slack over the loaded corners, then the worst endpoint of each
proc report_corner_slacks {stage} {
    puts "$stage: setup and hold over [join $::flow_corners {, }]"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    foreach corner $::flow_corners {
        puts "$stage: worst endpoints at $corner"
        report_checks -scenes $corner -path_delay min_max -format end -group_path_count 1
    }
}
