name,figure,value
crf,bench_compact_issue_interval_pct,100
crf,bench_cycles,5523
crf,bench_full_issue_interval_pct,100
crf,cell_area_um2,8601.92
crf,core_area_um2,28509.1
crf,die_area_um2,29288.8
crf,excepted_endpoints,27181
crf,exceptions,20
crf,hold_slack_ns,0.008801
crf,max_delays_ns,1.25
crf,period_ns,1.25
crf,power_mw,50.173
crf,setup_slack_ns,0.018459
crf,synth_cells,51749
crf,timed_endpoints,49876
crf,wire_length_um,894941
