name,figure,value
hampi_cpd,bench_search_cycles,32054
hampi_cpd,cell_area_um2,8743
hampi_cpd,core_area_um2,42958.3
hampi_cpd,die_area_um2,44801.7
hampi_cpd,excepted_endpoints,0
hampi_cpd,exceptions,2
hampi_cpd,hold_slack_ns,0.002873
hampi_cpd,period_ns,1.01725
hampi_cpd,power_mw,87.2612
hampi_cpd,setup_slack_ns,0.052644
hampi_cpd,synth_cells,64315
hampi_cpd,timed_endpoints,29984
hampi_cpd,wire_length_um,273912
