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
kourou_rsd_130,bench_correction_latency,8
kourou_rsd_130,bench_cycles_per_codeblock,2040
kourou_rsd_130,bench_retries_per_codeblock,2
kourou_rsd_130,cell_area_um2,857449
kourou_rsd_130,core_area_um2,2.00095e+06
kourou_rsd_130,die_area_um2,2.08927e+06
kourou_rsd_130,excepted_endpoints,188
kourou_rsd_130,exceptions,12
kourou_rsd_130,hold_slack_ns,0.07973
kourou_rsd_130,max_delays_ns,7.692
kourou_rsd_130,period_ns,7.692
kourou_rsd_130,power_mw,36.7317
kourou_rsd_130,setup_slack_ns,0.800061
kourou_rsd_130,synth_cells,46611
kourou_rsd_130,timed_endpoints,20646
kourou_rsd_130,wire_length_um,2.89062e+06
kourou_rsd_eco,bench_correction_latency,8
kourou_rsd_eco,bench_cycles_per_codeblock,2040
kourou_rsd_eco,bench_retries_per_codeblock,2
kourou_rsd_eco,cell_area_um2,858560
kourou_rsd_eco,core_area_um2,2.00095e+06
kourou_rsd_eco,die_area_um2,2.08927e+06
kourou_rsd_eco,excepted_endpoints,188
kourou_rsd_eco,exceptions,12
kourou_rsd_eco,hold_slack_ns,0.088259
kourou_rsd_eco,max_delays_ns,8.695
kourou_rsd_eco,period_ns,8.695
kourou_rsd_eco,power_mw,32.648
kourou_rsd_eco,setup_slack_ns,1.22659
kourou_rsd_eco,synth_cells,46611
kourou_rsd_eco,timed_endpoints,20640
kourou_rsd_eco,wire_length_um,2.9156e+06
kourou_rsd_lp,bench_correction_latency,8
kourou_rsd_lp,bench_cycles_per_codeblock,2040
kourou_rsd_lp,bench_retries_per_codeblock,2
kourou_rsd_lp,cell_area_um2,899790
kourou_rsd_lp,core_area_um2,2.00095e+06
kourou_rsd_lp,die_area_um2,2.08927e+06
kourou_rsd_lp,excepted_endpoints,188
kourou_rsd_lp,exceptions,12
kourou_rsd_lp,hold_slack_ns,0.080818
kourou_rsd_lp,max_delays_ns,8.695
kourou_rsd_lp,period_ns,8.695
kourou_rsd_lp,power_mw,20.3555
kourou_rsd_lp,setup_slack_ns,0.764341
kourou_rsd_lp,synth_cells,49420
kourou_rsd_lp,timed_endpoints,22327
kourou_rsd_lp,wire_length_um,3.03302e+06
