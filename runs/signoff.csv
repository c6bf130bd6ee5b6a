name,figure,value
hmb_part,cell_area_um2,1.13015e+06
hmb_part,core_area_um2,2.45565e+06
hmb_part,die_area_um2,2.52887e+06
hmb_part,hold_slack_ns,-0.059446
hmb_part,period_ns,8.333
hmb_part,power_mw,72.6184
hmb_part,setup_slack_ns,-1.18423
hmb_part,synth_cells,93345
hmb_part,wire_length_um,4.86994e+06
