name,figure,value
scarban_bist,bench_map_latency,9
scarban_bist,bench_page_cycles,1024
scarban_bist,cell_area_um2,5730.73
scarban_bist,core_area_um2,16803.2
scarban_bist,die_area_um2,18202.8
scarban_bist,excepted_endpoints,6818
scarban_bist,exceptions,17
scarban_bist,hold_slack_ns,0.008158
scarban_bist,max_delays_ns,1.25
scarban_bist,period_ns,1.25
scarban_bist,power_mw,41.4173
scarban_bist,setup_slack_ns,0.2844
scarban_bist,synth_cells,37607
scarban_bist,timed_endpoints,28676
scarban_bist,wire_length_um,190749
scarban_bist-eco1,bench_map_latency,9
scarban_bist-eco1,bench_page_cycles,1024
scarban_bist-eco1,cell_area_um2,5742.1
scarban_bist-eco1,core_area_um2,16803.2
scarban_bist-eco1,die_area_um2,18202.8
scarban_bist-eco1,excepted_endpoints,6818
scarban_bist-eco1,exceptions,17
scarban_bist-eco1,hold_slack_ns,0.008157
scarban_bist-eco1,max_delays_ns,1.25
scarban_bist-eco1,period_ns,1.25
scarban_bist-eco1,power_mw,41.418
scarban_bist-eco1,setup_slack_ns,0.284185
scarban_bist-eco1,synth_cells,37491
scarban_bist-eco1,timed_endpoints,28676
scarban_bist-eco1,wire_length_um,191322
scarban_bist-eco2,bench_map_latency,9
scarban_bist-eco2,bench_page_cycles,1024
scarban_bist-eco2,cell_area_um2,5812.94
scarban_bist-eco2,core_area_um2,16803.2
scarban_bist-eco2,die_area_um2,18202.8
scarban_bist-eco2,excepted_endpoints,6818
scarban_bist-eco2,exceptions,17
scarban_bist-eco2,hold_slack_ns,0.008183
scarban_bist-eco2,max_delays_ns,1.25
scarban_bist-eco2,period_ns,1.25
scarban_bist-eco2,power_mw,41.4183
scarban_bist-eco2,setup_slack_ns,0.283813
scarban_bist-eco2,synth_cells,37457
scarban_bist-eco2,timed_endpoints,28676
scarban_bist-eco2,wire_length_um,191970
scarban_bist-eco3,bench_map_latency,9
scarban_bist-eco3,bench_page_cycles,1024
scarban_bist-eco3,cell_area_um2,5812.94
scarban_bist-eco3,core_area_um2,16803.2
scarban_bist-eco3,die_area_um2,18202.8
scarban_bist-eco3,excepted_endpoints,6818
scarban_bist-eco3,exceptions,17
scarban_bist-eco3,hold_slack_ns,0.008183
scarban_bist-eco3,max_delays_ns,1.25
scarban_bist-eco3,period_ns,1.25
scarban_bist-eco3,power_mw,41.4184
scarban_bist-eco3,setup_slack_ns,0.283928
scarban_bist-eco3,synth_cells,37568
scarban_bist-eco3,timed_endpoints,28676
scarban_bist-eco3,wire_length_um,191981
