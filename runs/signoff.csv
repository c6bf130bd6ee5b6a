name,figure,value
hmb_part,bench_drain_cycles,2077
hmb_part,bench_drain_end_ns,89792.2
hmb_part,bench_drain_family_cycles,2092
hmb_part,bench_drain_start_ns,72484.6
hmb_part,bench_full_end_ns,72484.6
hmb_part,bench_full_start_ns,4562.32
hmb_part,bench_idle_end_ns,30171.3
hmb_part,bench_idle_start_ns,5088.96
hmb_part,bench_quadrant_rate_pct,100
hmb_part,bench_quarter_end_ns,38686
hmb_part,bench_quarter_start_ns,4587.32
hmb_part,cell_area_um2,1.17688e+06
hmb_part,core_area_um2,2.45565e+06
hmb_part,die_area_um2,2.52887e+06
hmb_part,excepted_endpoints,4
hmb_part,exceptions,3
hmb_part,hold_slack_ns,0.019007
hmb_part,period_ns,8.333
hmb_part,power_mw,62.979
hmb_part,setup_slack_ns,0
hmb_part,synth_cells,96592
hmb_part,timed_endpoints,41099
hmb_part,wire_length_um,4.76546e+06
hmb_top,bench_drain_cycles,2077
hmb_top,bench_drain_end_ns,89792.2
hmb_top,bench_drain_family_cycles,2092
hmb_top,bench_drain_start_ns,72484.6
hmb_top,bench_full_end_ns,72484.6
hmb_top,bench_full_start_ns,4562.32
hmb_top,bench_idle_end_ns,30171.3
hmb_top,bench_idle_start_ns,5088.96
hmb_top,bench_quadrant_rate_pct,100
hmb_top,bench_quarter_end_ns,38686
hmb_top,bench_quarter_start_ns,4587.32
hmb_top,cell_area_um2,998092
hmb_top,core_area_um2,1.2691e+07
hmb_top,die_area_um2,1.29923e+07
hmb_top,excepted_endpoints,20
hmb_top,exceptions,3
hmb_top,hold_slack_ns,0.076648
hmb_top,period_ns,8.333
hmb_top,power_mw,268.646
hmb_top,setup_slack_ns,0.213125
hmb_top,synth_cells,37613
hmb_top,timed_endpoints,48164
hmb_top,wire_length_um,4.74285e+06
