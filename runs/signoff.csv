name,figure,value
scarban_bist,bench_map_latency,9
scarban_bist,bench_page_cycles,1024
scarban_bist,cell_area_um2,5738.21
scarban_bist,core_area_um2,16124.3
scarban_bist,die_area_um2,17496
scarban_bist,excepted_endpoints,248
scarban_bist,exceptions,16
scarban_bist,hold_slack_ns,-0.000601
scarban_bist,max_delays_ns,1.25
scarban_bist,period_ns,1.25
scarban_bist,power_mw,41.3296
scarban_bist,setup_slack_ns,0.278615
scarban_bist,synth_cells,37607
scarban_bist,timed_endpoints,28676
scarban_bist,wire_length_um,192731
