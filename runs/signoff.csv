name,figure,value
htd,bench_filter_latency_cycles,273176
htd,bench_idle_end_ns,970669
htd,bench_idle_start_ns,803989
htd,bench_pixel_cycles,482
htd,bench_sustained_end_ns,7.00796e+06
htd,bench_sustained_start_ns,2.89557e+06
htd,bench_virus_end_ns,3.10592e+06
htd,bench_virus_start_ns,2.8559e+06
htd,cell_area_um2,1.39537e+06
htd,core_area_um2,5.76531e+06
htd,die_area_um2,6.0657e+06
htd,die_aspect,1.49994
htd,excepted_endpoints,11750
htd,exceptions,21
htd,hold_slack_ns,0.015743
htd,max_delays_ns,8.333
htd,period_ns,8.333
htd,power_mw,175.851
htd,setup_slack_ns,0.237178
htd,synth_cells,133768
htd,timed_endpoints,92871
htd,wire_length_um,5.12885e+06
