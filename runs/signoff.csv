name,figure,value
kahala_demap,bench_cycles,27471
kahala_demap,bench_demap_rate_a,1
kahala_demap,bench_demap_rate_b,1
kahala_demap,cell_area_um2,19133
kahala_demap,core_area_um2,56755.3
kahala_demap,die_area_um2,58874.9
kahala_demap,excepted_endpoints,776
kahala_demap,exceptions,11
kahala_demap,hold_slack_ns,0.005151
kahala_demap,max_delays_ns,0.909
kahala_demap,period_ns,0.909
kahala_demap,power_mw,54.6865
kahala_demap,setup_slack_ns,0.000489
kahala_demap,synth_cells,115474
kahala_demap,timed_endpoints,116077
kahala_demap,wire_length_um,995428
kahala_demap_llr,bench_cycles,27471
kahala_demap_llr,bench_demap_rate_a,1
kahala_demap_llr,bench_demap_rate_b,1
kahala_demap_llr,cell_area_um2,19069.7
kahala_demap_llr,core_area_um2,56755.3
kahala_demap_llr,die_area_um2,58874.9
kahala_demap_llr,excepted_endpoints,776
kahala_demap_llr,exceptions,11
kahala_demap_llr,hold_slack_ns,0.006626
kahala_demap_llr,max_delays_ns,0.909
kahala_demap_llr,period_ns,0.909
kahala_demap_llr,power_mw,53.9052
kahala_demap_llr,setup_slack_ns,0.000948
kahala_demap_llr,synth_cells,116829
kahala_demap_llr,timed_endpoints,114841
kahala_demap_llr,wire_length_um,1.02778e+06
