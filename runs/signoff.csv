name,figure,value
margay_rxa,bench_flit_bytes_per_cycle,128
margay_rxa,bench_latency_cycles,21
margay_rxa,cell_area_um2,9361.29
margay_rxa,core_area_um2,75073.3
margay_rxa,die_area_um2,76779.5
margay_rxa,excepted_endpoints,24
margay_rxa,exceptions,7
margay_rxa,hold_slack_ns,0.011625
margay_rxa,max_delays_ns,1.8
margay_rxa,period_ns,1
margay_rxa,power_mw,259.908
margay_rxa,setup_slack_ns,0.018356
margay_rxa,synth_cells,37570
margay_rxa,timed_endpoints,48578
margay_rxa,wire_length_um,910585
rxa_quad,bench_flit_bytes_per_cycle,128
rxa_quad,bench_latency_cycles,21
rxa_quad,cell_area_um2,2436.99
rxa_quad,core_area_um2,6180.46
rxa_quad,die_area_um2,6566.31
rxa_quad,excepted_endpoints,2018
rxa_quad,exceptions,28
rxa_quad,hold_slack_ns,0.012853
rxa_quad,max_delays_ns,1
rxa_quad,period_ns,1
rxa_quad,power_mw,36.1258
rxa_quad,setup_slack_ns,0.128255
rxa_quad,synth_cells,16869
rxa_quad,timed_endpoints,13289
rxa_quad,wire_length_um,97117
