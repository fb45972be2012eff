name,figure,value
stub_router,bench_latency_cycles,11
stub_router,bench_port_write_rate,1
stub_router,bench_sector_order_drops,0
stub_router,bench_sector_order_link_rate,0.2
stub_router,bench_workload_drops,0
stub_router,bench_workload_link_rate,0.2
stub_router,cell_area_um2,7649.02
stub_router,core_area_um2,18862.9
stub_router,die_area_um2,19473.5
stub_router,excepted_endpoints,0
stub_router,exceptions,2
stub_router,hold_slack_ns,0.005565
stub_router,period_ns,1
stub_router,power_mw,91.1158
stub_router,setup_slack_ns,0.015318
stub_router,synth_cells,43178
stub_router,timed_endpoints,40309
stub_router,wire_length_um,316619
stub_router_eco,bench_latency_cycles,11
stub_router_eco,bench_port_write_rate,1
stub_router_eco,bench_sector_order_drops,0
stub_router_eco,bench_sector_order_link_rate,0.2
stub_router_eco,bench_workload_drops,0
stub_router_eco,bench_workload_link_rate,0.2
stub_router_eco,cell_area_um2,7649.02
stub_router_eco,core_area_um2,18862.9
stub_router_eco,die_area_um2,19473.5
stub_router_eco,excepted_endpoints,0
stub_router_eco,exceptions,2
stub_router_eco,hold_slack_ns,0.005427
stub_router_eco,period_ns,1
stub_router_eco,power_mw,90.5861
stub_router_eco,setup_slack_ns,0.010077
stub_router_eco,synth_cells,43178
stub_router_eco,timed_endpoints,40309
stub_router_eco,wire_length_um,316619
