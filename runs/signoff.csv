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
hampi_cpd_spare,bench_search_cycles,32054
hampi_cpd_spare,cell_area_um2,9127.56
hampi_cpd_spare,core_area_um2,42958.3
hampi_cpd_spare,die_area_um2,44801.7
hampi_cpd_spare,excepted_endpoints,0
hampi_cpd_spare,exceptions,1
hampi_cpd_spare,hold_slack_ns,0.01396
hampi_cpd_spare,period_ns,1.01725
hampi_cpd_spare,power_mw,85.9957
hampi_cpd_spare,setup_slack_ns,0.025099
hampi_cpd_spare,synth_cells,66457
hampi_cpd_spare,timed_endpoints,38234
hampi_cpd_spare,wire_length_um,309635
hampi_cpd_total,bench_search_cycles,32054
hampi_cpd_total,cell_area_um2,9012.71
hampi_cpd_total,core_area_um2,42958.3
hampi_cpd_total,die_area_um2,44801.7
hampi_cpd_total,excepted_endpoints,0
hampi_cpd_total,exceptions,1
hampi_cpd_total,hold_slack_ns,0.014087
hampi_cpd_total,period_ns,1.01725
hampi_cpd_total,power_mw,85.9753
hampi_cpd_total,setup_slack_ns,0.02523
hampi_cpd_total,synth_cells,66457
hampi_cpd_total,timed_endpoints,38162
hampi_cpd_total,wire_length_um,308556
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
