name,figure,value
igb_port,bench_cycles,3378
igb_port,bench_egress_gbps,552.7
igb_port,cell_area_um2,4262.94
igb_port,core_area_um2,8119.89
igb_port,die_area_um2,8538.63
igb_port,excepted_endpoints,86
igb_port,exceptions,10
igb_port,hold_slack_ns,0.010414
igb_port,max_delays_ns,1.8889
igb_port,period_ns,0.8889
igb_port,power_mw,42.5719
igb_port,setup_slack_ns,0.025835
igb_port,synth_cells,17524
igb_port,timed_endpoints,29118
igb_port,wire_length_um,152371
