name,figure,value
igb_port,bench_cycles,3378
igb_port,bench_egress_gbps,552.7
igb_port,cell_area_um2,4192.89
igb_port,core_area_um2,8119.89
igb_port,die_area_um2,8538.63
igb_port,excepted_endpoints,142
igb_port,exceptions,10
igb_port,hold_slack_ns,0.009747
igb_port,max_delays_ns,1.8889
igb_port,period_ns,0.8889
igb_port,power_mw,33.9246
igb_port,setup_slack_ns,0.01302
igb_port,synth_cells,17177
igb_port,timed_endpoints,29450
igb_port,wire_length_um,142603
igb_port_eco,bench_cycles,3378
igb_port_eco,bench_egress_gbps,552.7
igb_port_eco,cell_area_um2,4193.57
igb_port_eco,core_area_um2,8119.89
igb_port_eco,die_area_um2,8538.63
igb_port_eco,excepted_endpoints,142
igb_port_eco,exceptions,10
igb_port_eco,hold_slack_ns,0.009747
igb_port_eco,max_delays_ns,1.8889
igb_port_eco,period_ns,0.8889
igb_port_eco,power_mw,33.9268
igb_port_eco,setup_slack_ns,0.012074
igb_port_eco,synth_cells,17128
igb_port_eco,timed_endpoints,29450
igb_port_eco,wire_length_um,142662
igb_port_fix,bench_cycles,3378
igb_port_fix,bench_egress_gbps,552.8
igb_port_fix,cell_area_um2,4230.02
igb_port_fix,core_area_um2,8119.89
igb_port_fix,die_area_um2,8538.63
igb_port_fix,excepted_endpoints,142
igb_port_fix,exceptions,10
igb_port_fix,hold_slack_ns,0.00982
igb_port_fix,max_delays_ns,1.8889
igb_port_fix,period_ns,0.8889
igb_port_fix,power_mw,34.0717
igb_port_fix,setup_slack_ns,0.013004
igb_port_fix,synth_cells,17128
igb_port_fix,timed_endpoints,29450
igb_port_fix,wire_length_um,142929
igb_port_relayout,bench_cycles,3378
igb_port_relayout,bench_egress_gbps,550.7
igb_port_relayout,cell_area_um2,4230.02
igb_port_relayout,core_area_um2,8119.89
igb_port_relayout,die_area_um2,8538.63
igb_port_relayout,excepted_endpoints,142
igb_port_relayout,exceptions,10
igb_port_relayout,hold_slack_ns,0.00982
igb_port_relayout,max_delays_ns,1.8889
igb_port_relayout,period_ns,0.8889
igb_port_relayout,power_mw,34.1079
igb_port_relayout,setup_slack_ns,0.013004
igb_port_relayout,synth_cells,17128
igb_port_relayout,timed_endpoints,29450
igb_port_relayout,wire_length_um,142929
igb_port_spares,bench_cycles,3378
igb_port_spares,bench_egress_gbps,552.7
igb_port_spares,cell_area_um2,4230.02
igb_port_spares,core_area_um2,8119.89
igb_port_spares,die_area_um2,8538.63
igb_port_spares,excepted_endpoints,142
igb_port_spares,exceptions,10
igb_port_spares,hold_slack_ns,0.00982
igb_port_spares,max_delays_ns,1.8889
igb_port_spares,period_ns,0.8889
igb_port_spares,power_mw,33.9653
igb_port_spares,setup_slack_ns,0.013004
igb_port_spares,synth_cells,17128
igb_port_spares,timed_endpoints,29450
igb_port_spares,wire_length_um,142929
igb_top,bench_cycles,3378
igb_top,bench_egress_gbps,552.7
igb_top,cell_area_um2,9336.84
igb_top,core_area_um2,102681
igb_top,die_area_um2,102681
igb_top,excepted_endpoints,40
igb_top,exceptions,8
igb_top,hold_slack_ns,0.004785
igb_top,max_delays_ns,1.8889
igb_top,period_ns,0.8889
igb_top,power_mw,345.283
igb_top,setup_slack_ns,0.03224
igb_top,synth_cells,38710
igb_top,timed_endpoints,59910
igb_top,wire_length_um,1.62483e+06
igb_top_eco,bench_cycles,3378
igb_top_eco,bench_egress_gbps,552.7
igb_top_eco,cell_area_um2,9337.32
igb_top_eco,core_area_um2,102681
igb_top_eco,die_area_um2,102681
igb_top_eco,excepted_endpoints,40
igb_top_eco,exceptions,8
igb_top_eco,hold_slack_ns,0.004785
igb_top_eco,max_delays_ns,1.8889
igb_top_eco,period_ns,0.8889
igb_top_eco,power_mw,345.292
igb_top_eco,setup_slack_ns,0.03224
igb_top_eco,synth_cells,38747
igb_top_eco,timed_endpoints,59910
igb_top_eco,wire_length_um,1.62488e+06
igb_top_fix,bench_cycles,3378
igb_top_fix,bench_egress_gbps,552.8
igb_top_fix,cell_area_um2,9440.21
igb_top_fix,core_area_um2,102681
igb_top_fix,die_area_um2,102681
igb_top_fix,excepted_endpoints,40
igb_top_fix,exceptions,8
igb_top_fix,hold_slack_ns,0.004785
igb_top_fix,max_delays_ns,1.8889
igb_top_fix,period_ns,0.8889
igb_top_fix,power_mw,346.242
igb_top_fix,setup_slack_ns,0.032038
igb_top_fix,synth_cells,38736
igb_top_fix,timed_endpoints,59910
igb_top_fix,wire_length_um,1.62611e+06
igb_top_relayout,bench_cycles,3378
igb_top_relayout,bench_egress_gbps,550.7
igb_top_relayout,cell_area_um2,9493.01
igb_top_relayout,core_area_um2,102681
igb_top_relayout,die_area_um2,102681
igb_top_relayout,excepted_endpoints,40
igb_top_relayout,exceptions,8
igb_top_relayout,hold_slack_ns,0.004084
igb_top_relayout,max_delays_ns,1.8889
igb_top_relayout,period_ns,0.8889
igb_top_relayout,power_mw,346.373
igb_top_relayout,setup_slack_ns,0.044147
igb_top_relayout,synth_cells,39014
igb_top_relayout,timed_endpoints,60198
igb_top_relayout,wire_length_um,1.66503e+06
igb_top_spares,bench_cycles,3378
igb_top_spares,bench_egress_gbps,552.7
igb_top_spares,cell_area_um2,9433.19
igb_top_spares,core_area_um2,102681
igb_top_spares,die_area_um2,102681
igb_top_spares,excepted_endpoints,40
igb_top_spares,exceptions,8
igb_top_spares,hold_slack_ns,0.004785
igb_top_spares,max_delays_ns,1.8889
igb_top_spares,period_ns,0.8889
igb_top_spares,power_mw,345.506
igb_top_spares,setup_slack_ns,0.032215
igb_top_spares,synth_cells,38747
igb_top_spares,timed_endpoints,59910
igb_top_spares,wire_length_um,1.62558e+06
