name,figure,value
hmb_part,bench_drain_cycles,2077
hmb_part,bench_drain_end_ns,89792.2
hmb_part,bench_drain_start_ns,72484.6
hmb_part,bench_full_end_ns,72484.6
hmb_part,bench_full_start_ns,4562.32
hmb_part,bench_idle_end_ns,30171.3
hmb_part,bench_idle_start_ns,5088.96
hmb_part,bench_quadrant_rate_pct,100
hmb_part,bench_quarter_end_ns,38686
hmb_part,bench_quarter_start_ns,4587.32
hmb_part,cell_area_um2,1.11808e+06
hmb_part,core_area_um2,2.45565e+06
hmb_part,die_area_um2,2.52887e+06
hmb_part,excepted_endpoints,0
hmb_part,exceptions,2
hmb_part,hold_slack_ns,-0.10738
hmb_part,period_ns,8.333
hmb_part,power_mw,76.283
hmb_part,setup_slack_ns,-1.53274
hmb_part,synth_cells,97218
hmb_part,timed_endpoints,33132
hmb_part,wire_length_um,4.66897e+06
