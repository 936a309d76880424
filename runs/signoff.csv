name,figure,value
kielder_sptrsv,bench_updates_per_kcycle,2805
kielder_sptrsv,cell_area_um2,10908.9
kielder_sptrsv,core_area_um2,28131.2
kielder_sptrsv,die_area_um2,28870.8
kielder_sptrsv,excepted_endpoints,288
kielder_sptrsv,exceptions,10
kielder_sptrsv,hold_slack_ns,0.008728
kielder_sptrsv,max_delays_ns,1.75
kielder_sptrsv,period_ns,1.25
kielder_sptrsv,power_mw,74.0941
kielder_sptrsv,setup_slack_ns,0.007721
kielder_sptrsv,synth_cells,75295
kielder_sptrsv,timed_endpoints,33245
kielder_sptrsv,wire_length_um,598769
kielder_sptrsv_eco1,bench_updates_per_kcycle,2805
kielder_sptrsv_eco1,cell_area_um2,10914
kielder_sptrsv_eco1,core_area_um2,28131.2
kielder_sptrsv_eco1,die_area_um2,28870.8
kielder_sptrsv_eco1,excepted_endpoints,288
kielder_sptrsv_eco1,exceptions,10
kielder_sptrsv_eco1,hold_slack_ns,0.009276
kielder_sptrsv_eco1,max_delays_ns,1.75
kielder_sptrsv_eco1,period_ns,1.25
kielder_sptrsv_eco1,power_mw,74.0959
kielder_sptrsv_eco1,setup_slack_ns,0.007718
kielder_sptrsv_eco1,synth_cells,74789
kielder_sptrsv_eco1,timed_endpoints,33250
kielder_sptrsv_eco1,wire_length_um,599195
