name,figure,value
kourou_rsd,bench_correction_latency,8
kourou_rsd,bench_cycles_per_codeblock,2040
kourou_rsd,bench_retries_per_codeblock,2
kourou_rsd,cell_area_um2,854325
kourou_rsd,core_area_um2,2.00095e+06
kourou_rsd,die_area_um2,2.08927e+06
kourou_rsd,excepted_endpoints,188
kourou_rsd,exceptions,12
kourou_rsd,hold_slack_ns,0.08787
kourou_rsd,max_delays_ns,8.695
kourou_rsd,period_ns,8.695
kourou_rsd,power_mw,32.4659
kourou_rsd,setup_slack_ns,1.22367
kourou_rsd,synth_cells,46523
kourou_rsd,timed_endpoints,20465
kourou_rsd,wire_length_um,2.87721e+06
