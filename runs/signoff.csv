name,figure,value
ese_tile,bench_bisect_repeats,11
ese_tile,bench_compare_accept_pct,100
ese_tile,bench_idle_end_ns,1955.5
ese_tile,bench_idle_start_ns,260.5
ese_tile,bench_repeat_end_to_strobe_cycles,7
ese_tile,bench_search_end_ns,14526.5
ese_tile,bench_search_start_ns,13050.7
ese_tile,bench_shift_end_ns,2070
ese_tile,bench_shift_start_ns,56.8
ese_tile,bench_swap_cycles,19
ese_tile,bench_tag_to_strobe_cycles,3
ese_tile,cell_area_um2,3585.27
ese_tile,core_area_um2,6162.79
ese_tile,die_area_um2,6307.89
ese_tile,excepted_endpoints,0
ese_tile,exceptions,3
ese_tile,hold_slack_ns,0.002164
ese_tile,period_ns,1
ese_tile,power_mw,6.53633
ese_tile,setup_slack_ns,0.022396
ese_tile,synth_cells,22793
ese_tile,timed_endpoints,27189
ese_tile,wire_length_um,115804
ese_top,bench_bisect_repeats,11
ese_top,bench_compare_accept_pct,100
ese_top,bench_idle_end_ns,1955.5
ese_top,bench_idle_start_ns,260.5
ese_top,bench_repeat_end_to_strobe_cycles,7
ese_top,bench_search_end_ns,14526.5
ese_top,bench_search_start_ns,13050.7
ese_top,bench_shift_end_ns,2070
ese_top,bench_shift_start_ns,56.8
ese_top,bench_swap_cycles,19
ese_top,bench_tag_to_strobe_cycles,3
ese_top,cell_area_um2,2253.76
ese_top,core_area_um2,100220
ese_top,die_area_um2,100820
ese_top,excepted_endpoints,1600
ese_top,exceptions,15
ese_top,hold_slack_ns,0.003805
ese_top,max_delays_ns,1
ese_top,period_ns,1
ese_top,power_mw,77.2613
ese_top,setup_slack_ns,0.006289
ese_top,synth_cells,10642
ese_top,timed_endpoints,30385
ese_top,wire_length_um,366369
ese_top_eco1,bench_bisect_repeats,11
ese_top_eco1,bench_compare_accept_pct,100
ese_top_eco1,bench_idle_end_ns,1955.5
ese_top_eco1,bench_idle_start_ns,260.5
ese_top_eco1,bench_repeat_end_to_strobe_cycles,7
ese_top_eco1,bench_search_end_ns,14526.5
ese_top_eco1,bench_search_start_ns,13050.7
ese_top_eco1,bench_shift_end_ns,2090
ese_top_eco1,bench_shift_start_ns,76.8
ese_top_eco1,bench_swap_cycles,19
ese_top_eco1,bench_tag_to_strobe_cycles,3
ese_top_eco1,cell_area_um2,2259.55
ese_top_eco1,core_area_um2,100220
ese_top_eco1,die_area_um2,100820
ese_top_eco1,excepted_endpoints,1606
ese_top_eco1,exceptions,15
ese_top_eco1,hold_slack_ns,0.004096
ese_top_eco1,max_delays_ns,1
ese_top_eco1,period_ns,1
ese_top_eco1,power_mw,77.2635
ese_top_eco1,setup_slack_ns,0.006317
ese_top_eco1,synth_cells,10671
ese_top_eco1,timed_endpoints,30391
ese_top_eco1,wire_length_um,369940
