name,figure,value
margay_rxa,bench_flit_bytes_per_cycle,128
margay_rxa,bench_latency_cycles,21
margay_rxa,cell_area_um2,9300.06
margay_rxa,core_area_um2,75073.3
margay_rxa,die_area_um2,76779.5
margay_rxa,excepted_endpoints,24
margay_rxa,exceptions,7
margay_rxa,hold_slack_ns,0.012754
margay_rxa,max_delays_ns,1.8
margay_rxa,period_ns,1
margay_rxa,power_mw,130.036
margay_rxa,setup_slack_ns,0.020087
margay_rxa,synth_cells,37570
margay_rxa,timed_endpoints,48578
margay_rxa,wire_length_um,907824
margay_rxa_b1,bench_flit_bytes_per_cycle,128
margay_rxa_b1,bench_latency_cycles,21
margay_rxa_b1,bench_respin_backlog_words,22
margay_rxa_b1,bench_respin_latency_cycles,20
margay_rxa_b1,bench_respin_threshold_latency_cycles,19
margay_rxa_b1,cell_area_um2,9300.06
margay_rxa_b1,core_area_um2,75073.3
margay_rxa_b1,die_area_um2,76779.5
margay_rxa_b1,excepted_endpoints,24
margay_rxa_b1,exceptions,7
margay_rxa_b1,hold_slack_ns,0.012754
margay_rxa_b1,max_delays_ns,1.8
margay_rxa_b1,period_ns,1
margay_rxa_b1,power_mw,130.048
margay_rxa_b1,setup_slack_ns,0.018218
margay_rxa_b1,synth_cells,37648
margay_rxa_b1,timed_endpoints,48580
margay_rxa_b1,wire_length_um,908033
margay_rxa_c0,bench_flit_bytes_per_cycle,128
margay_rxa_c0,bench_latency_cycles,21
margay_rxa_c0,bench_respin_backlog_words,22
margay_rxa_c0,bench_respin_latency_cycles,20
margay_rxa_c0,bench_respin_threshold_latency_cycles,19
margay_rxa_c0,cell_area_um2,9253.14
margay_rxa_c0,core_area_um2,75073.3
margay_rxa_c0,die_area_um2,76779.5
margay_rxa_c0,excepted_endpoints,22
margay_rxa_c0,exceptions,7
margay_rxa_c0,hold_slack_ns,0.010069
margay_rxa_c0,max_delays_ns,1.8
margay_rxa_c0,period_ns,1
margay_rxa_c0,power_mw,115.121
margay_rxa_c0,setup_slack_ns,0.035005
margay_rxa_c0,synth_cells,33068
margay_rxa_c0,timed_endpoints,48925
margay_rxa_c0,wire_length_um,898201
margay_rxa_c1,bench_flit_bytes_per_cycle,128
margay_rxa_c1,bench_latency_cycles,21
margay_rxa_c1,bench_respin_backlog_words,22
margay_rxa_c1,bench_respin_latency_cycles,20
margay_rxa_c1,bench_respin_threshold_latency_cycles,19
margay_rxa_c1,cell_area_um2,9253.14
margay_rxa_c1,core_area_um2,75073.3
margay_rxa_c1,die_area_um2,76779.5
margay_rxa_c1,excepted_endpoints,22
margay_rxa_c1,exceptions,7
margay_rxa_c1,hold_slack_ns,0.010069
margay_rxa_c1,max_delays_ns,1.8
margay_rxa_c1,period_ns,1
margay_rxa_c1,power_mw,115.351
margay_rxa_c1,setup_slack_ns,0.035005
margay_rxa_c1,synth_cells,33068
margay_rxa_c1,timed_endpoints,48925
margay_rxa_c1,wire_length_um,898201
margay_rxa_n0,bench_flit_bytes_per_cycle,128
margay_rxa_n0,bench_latency_cycles,21
margay_rxa_n0,bench_respin_backlog_words,22
margay_rxa_n0,bench_respin_latency_cycles,20
margay_rxa_n0,bench_respin_threshold_latency_cycles,19
margay_rxa_n0,cell_area_um2,9527.78
margay_rxa_n0,core_area_um2,80247.2
margay_rxa_n0,die_area_um2,81920
margay_rxa_n0,excepted_endpoints,22
margay_rxa_n0,exceptions,7
margay_rxa_n0,hold_slack_ns,0.012216
margay_rxa_n0,max_delays_ns,1.8
margay_rxa_n0,period_ns,1
margay_rxa_n0,power_mw,115.662
margay_rxa_n0,setup_slack_ns,0.025845
margay_rxa_n0,synth_cells,33068
margay_rxa_n0,timed_endpoints,48961
margay_rxa_n0,wire_length_um,928057
margay_rxa_n1,bench_flit_bytes_per_cycle,128
margay_rxa_n1,bench_latency_cycles,21
margay_rxa_n1,bench_respin_backlog_words,22
margay_rxa_n1,bench_respin_latency_cycles,20
margay_rxa_n1,bench_respin_threshold_latency_cycles,19
margay_rxa_n1,cell_area_um2,9560.44
margay_rxa_n1,core_area_um2,80247.2
margay_rxa_n1,die_area_um2,81920
margay_rxa_n1,excepted_endpoints,22
margay_rxa_n1,exceptions,7
margay_rxa_n1,hold_slack_ns,0.012223
margay_rxa_n1,max_delays_ns,1.8
margay_rxa_n1,period_ns,1
margay_rxa_n1,power_mw,115.799
margay_rxa_n1,setup_slack_ns,0.027622
margay_rxa_n1,synth_cells,32973
margay_rxa_n1,timed_endpoints,49041
margay_rxa_n1,wire_length_um,935897
margay_rxa_n2,bench_flit_bytes_per_cycle,128
margay_rxa_n2,bench_latency_cycles,21
margay_rxa_n2,bench_respin_backlog_words,22
margay_rxa_n2,bench_respin_latency_cycles,20
margay_rxa_n2,bench_respin_threshold_latency_cycles,19
margay_rxa_n2,cell_area_um2,9560.44
margay_rxa_n2,core_area_um2,80247.2
margay_rxa_n2,die_area_um2,81920
margay_rxa_n2,excepted_endpoints,22
margay_rxa_n2,exceptions,7
margay_rxa_n2,hold_slack_ns,0.012223
margay_rxa_n2,max_delays_ns,1.8
margay_rxa_n2,period_ns,1
margay_rxa_n2,power_mw,116.048
margay_rxa_n2,setup_slack_ns,0.027622
margay_rxa_n2,synth_cells,32973
margay_rxa_n2,timed_endpoints,49041
margay_rxa_n2,wire_length_um,935897
rxa_quad,bench_flit_bytes_per_cycle,128
rxa_quad,bench_latency_cycles,21
rxa_quad,cell_area_um2,2439.57
rxa_quad,core_area_um2,6180.46
rxa_quad,die_area_um2,6566.31
rxa_quad,excepted_endpoints,2018
rxa_quad,exceptions,28
rxa_quad,hold_slack_ns,0.009515
rxa_quad,max_delays_ns,1
rxa_quad,period_ns,1
rxa_quad,power_mw,14.9585
rxa_quad,setup_slack_ns,0.128594
rxa_quad,synth_cells,16869
rxa_quad,timed_endpoints,13289
rxa_quad,wire_length_um,97279.8
rxa_quad_b1,bench_flit_bytes_per_cycle,128
rxa_quad_b1,bench_latency_cycles,21
rxa_quad_b1,bench_respin_backlog_words,22
rxa_quad_b1,bench_respin_latency_cycles,20
rxa_quad_b1,bench_respin_threshold_latency_cycles,19
rxa_quad_b1,cell_area_um2,2439.57
rxa_quad_b1,core_area_um2,6180.46
rxa_quad_b1,die_area_um2,6566.31
rxa_quad_b1,excepted_endpoints,2018
rxa_quad_b1,exceptions,28
rxa_quad_b1,hold_slack_ns,0.009841
rxa_quad_b1,max_delays_ns,1
rxa_quad_b1,period_ns,1
rxa_quad_b1,power_mw,14.9612
rxa_quad_b1,setup_slack_ns,0.128666
rxa_quad_b1,synth_cells,16897
rxa_quad_b1,timed_endpoints,13289
rxa_quad_b1,wire_length_um,97953.4
rxa_quad_c0,bench_flit_bytes_per_cycle,128
rxa_quad_c0,bench_latency_cycles,21
rxa_quad_c0,bench_respin_backlog_words,22
rxa_quad_c0,bench_respin_latency_cycles,20
rxa_quad_c0,bench_respin_threshold_latency_cycles,19
rxa_quad_c0,cell_area_um2,2448.27
rxa_quad_c0,core_area_um2,6180.46
rxa_quad_c0,die_area_um2,6566.31
rxa_quad_c0,excepted_endpoints,2022
rxa_quad_c0,exceptions,28
rxa_quad_c0,hold_slack_ns,0.00911
rxa_quad_c0,max_delays_ns,1
rxa_quad_c0,period_ns,1
rxa_quad_c0,power_mw,13.6352
rxa_quad_c0,setup_slack_ns,0.099117
rxa_quad_c0,synth_cells,16709
rxa_quad_c0,timed_endpoints,13457
rxa_quad_c0,wire_length_um,99710.6
rxa_quad_c1,bench_flit_bytes_per_cycle,128
rxa_quad_c1,bench_latency_cycles,21
rxa_quad_c1,bench_respin_backlog_words,22
rxa_quad_c1,bench_respin_latency_cycles,20
rxa_quad_c1,bench_respin_threshold_latency_cycles,19
rxa_quad_c1,cell_area_um2,2470.8
rxa_quad_c1,core_area_um2,6180.46
rxa_quad_c1,die_area_um2,6566.31
rxa_quad_c1,excepted_endpoints,2030
rxa_quad_c1,exceptions,28
rxa_quad_c1,hold_slack_ns,0.009476
rxa_quad_c1,max_delays_ns,1
rxa_quad_c1,period_ns,1
rxa_quad_c1,power_mw,13.6925
rxa_quad_c1,setup_slack_ns,0.098928
rxa_quad_c1,synth_cells,16708
rxa_quad_c1,timed_endpoints,13473
rxa_quad_c1,wire_length_um,102225
rxa_quad_n0,bench_flit_bytes_per_cycle,128
rxa_quad_n0,bench_latency_cycles,21
rxa_quad_n0,bench_respin_backlog_words,22
rxa_quad_n0,bench_respin_latency_cycles,20
rxa_quad_n0,bench_respin_threshold_latency_cycles,19
rxa_quad_n0,cell_area_um2,2433.77
rxa_quad_n0,core_area_um2,6145.44
rxa_quad_n0,die_area_um2,6561
rxa_quad_n0,excepted_endpoints,2022
rxa_quad_n0,exceptions,28
rxa_quad_n0,hold_slack_ns,0.01241
rxa_quad_n0,max_delays_ns,1
rxa_quad_n0,period_ns,1
rxa_quad_n0,power_mw,13.3689
rxa_quad_n0,setup_slack_ns,0.09218
rxa_quad_n0,synth_cells,16709
rxa_quad_n0,timed_endpoints,13473
rxa_quad_n0,wire_length_um,103347
rxa_quad_n1,bench_flit_bytes_per_cycle,128
rxa_quad_n1,bench_latency_cycles,21
rxa_quad_n1,bench_respin_backlog_words,22
rxa_quad_n1,bench_respin_latency_cycles,20
rxa_quad_n1,bench_respin_threshold_latency_cycles,19
rxa_quad_n1,cell_area_um2,2444.42
rxa_quad_n1,core_area_um2,6145.44
rxa_quad_n1,die_area_um2,6561
rxa_quad_n1,excepted_endpoints,2022
rxa_quad_n1,exceptions,28
rxa_quad_n1,hold_slack_ns,0.012445
rxa_quad_n1,max_delays_ns,1
rxa_quad_n1,period_ns,1
rxa_quad_n1,power_mw,13.3882
rxa_quad_n1,setup_slack_ns,0.092769
rxa_quad_n1,synth_cells,16758
rxa_quad_n1,timed_endpoints,13497
rxa_quad_n1,wire_length_um,105454
rxa_quad_n2,bench_flit_bytes_per_cycle,128
rxa_quad_n2,bench_latency_cycles,21
rxa_quad_n2,bench_respin_backlog_words,22
rxa_quad_n2,bench_respin_latency_cycles,20
rxa_quad_n2,bench_respin_threshold_latency_cycles,19
rxa_quad_n2,cell_area_um2,2469.12
rxa_quad_n2,core_area_um2,6145.44
rxa_quad_n2,die_area_um2,6561
rxa_quad_n2,excepted_endpoints,2030
rxa_quad_n2,exceptions,28
rxa_quad_n2,hold_slack_ns,0.011524
rxa_quad_n2,max_delays_ns,1
rxa_quad_n2,period_ns,1
rxa_quad_n2,power_mw,13.4505
rxa_quad_n2,setup_slack_ns,0.08759
rxa_quad_n2,synth_cells,16804
rxa_quad_n2,timed_endpoints,13513
rxa_quad_n2,wire_length_um,108316
