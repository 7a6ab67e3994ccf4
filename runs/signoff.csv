name,figure,value
dowitcher,bench_slot_cycles,95317
dowitcher,bench_tap_error_cell0_field1,0.0294
dowitcher,bench_tap_error_cell0_field2,0.0244
dowitcher,bench_tap_error_cell1_field1,0.0313
dowitcher,bench_tap_error_cell1_field2,0.0369
dowitcher,cell_area_um2,2.46722e+06
dowitcher,core_area_um2,4.54035e+06
dowitcher,die_area_um2,4.55524e+06
dowitcher,excepted_endpoints,6457
dowitcher,exceptions,10
dowitcher,hold_slack_ns,0.126662
dowitcher,max_delays_ns,42.1035
dowitcher,period_ns,6.1035
dowitcher,power_mw,159.631
dowitcher,setup_slack_ns,0.3078
dowitcher,synth_cells,111020
dowitcher,timed_endpoints,109456
dowitcher,wire_length_um,7.64757e+06
dowitcher_eco,bench_slot_cycles,95317
dowitcher_eco,bench_tap_error_cell0_field1,0.0294
dowitcher_eco,bench_tap_error_cell0_field2,0.0244
dowitcher_eco,bench_tap_error_cell1_field1,0.0313
dowitcher_eco,bench_tap_error_cell1_field2,0.0369
dowitcher_eco,cell_area_um2,2.42981e+06
dowitcher_eco,core_area_um2,4.54035e+06
dowitcher_eco,die_area_um2,4.55524e+06
dowitcher_eco,excepted_endpoints,6485
dowitcher_eco,exceptions,10
dowitcher_eco,hold_slack_ns,0.137234
dowitcher_eco,max_delays_ns,42.1035
dowitcher_eco,period_ns,6.1035
dowitcher_eco,power_mw,157.357
dowitcher_eco,setup_slack_ns,0.364319
dowitcher_eco,synth_cells,111855
dowitcher_eco,timed_endpoints,109444
dowitcher_eco,wire_length_um,7.52023e+06
