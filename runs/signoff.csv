name,figure,value
bowdene_dma,bench_cycles,9524
bowdene_dma,bench_read_idle_cycles,2
bowdene_dma,bench_read_lines_per_cycle,0.99963
bowdene_dma,bench_read_window_cycles,5405
bowdene_dma,bench_write_idle_cycles,24
bowdene_dma,bench_write_lines_per_cycle,0.995109
bowdene_dma,bench_write_lines_per_cycle_span,0.994635
bowdene_dma,bench_write_lines_per_cycle_span_bound,0.999257
bowdene_dma,bench_write_owed_cycles,0
bowdene_dma,bench_write_span_idle_cycles,29
bowdene_dma,bench_write_window_cycles,4907
bowdene_dma,cell_area_um2,23235.9
bowdene_dma,core_area_um2,76585.3
bowdene_dma,die_area_um2,79161.6
bowdene_dma,excepted_endpoints,1224
bowdene_dma,exceptions,16
bowdene_dma,hold_slack_ns,0.007444
bowdene_dma,max_delays_ns,0.714
bowdene_dma,period_ns,0.714
bowdene_dma,power_mw,172.741
bowdene_dma,setup_slack_ns,0.017263
bowdene_dma,synth_cells,96371
bowdene_dma,timed_endpoints,156608
bowdene_dma,wire_length_um,2.26128e+06
