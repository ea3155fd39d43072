name,figure,value
hampi_cpd,bench_search_cycles,32054
hampi_cpd,cell_area_um2,8768.18
hampi_cpd,core_area_um2,42958.3
hampi_cpd,die_area_um2,44801.7
hampi_cpd,excepted_endpoints,0
hampi_cpd,exceptions,1
hampi_cpd,hold_slack_ns,0.01022
hampi_cpd,period_ns,1.01725
hampi_cpd,power_mw,87.3218
hampi_cpd,setup_slack_ns,0.056412
hampi_cpd,synth_cells,64315
hampi_cpd,timed_endpoints,37232
hampi_cpd,wire_length_um,274523
hampi_cpd_vt,bench_search_cycles,32054
hampi_cpd_vt,cell_area_um2,8768.18
hampi_cpd_vt,core_area_um2,42958.3
hampi_cpd_vt,die_area_um2,44801.7
hampi_cpd_vt,excepted_endpoints,0
hampi_cpd_vt,exceptions,1
hampi_cpd_vt,hold_slack_ns,0.010691
hampi_cpd_vt,period_ns,1.01725
hampi_cpd_vt,power_mw,85.8284
hampi_cpd_vt,setup_slack_ns,0.025387
hampi_cpd_vt,synth_cells,64315
hampi_cpd_vt,timed_endpoints,37232
hampi_cpd_vt,wire_length_um,274523
