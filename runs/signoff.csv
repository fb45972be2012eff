name,figure,value
stub_router,bench_latency_cycles,11
stub_router,bench_port_write_rate,1
stub_router,bench_sector_order_drops,0
stub_router,bench_sector_order_link_rate,0.2
stub_router,bench_workload_drops,0
stub_router,bench_workload_link_rate,0.2
stub_router,cell_area_um2,7669.93
stub_router,core_area_um2,19045
stub_router,die_area_um2,19658.5
stub_router,excepted_endpoints,0
stub_router,exceptions,2
stub_router,hold_slack_ns,0.001747
stub_router,period_ns,1
stub_router,power_mw,91.2149
stub_router,setup_slack_ns,0.01602
stub_router,synth_cells,43115
stub_router,timed_endpoints,40226
stub_router,wire_length_um,310941
