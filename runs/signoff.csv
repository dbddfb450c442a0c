name,figure,value
bowdene_dma,bench_cycles,9485
bowdene_dma,bench_read_idle_cycles,0
bowdene_dma,bench_read_lines_per_cycle,1
bowdene_dma,bench_read_window_cycles,5380
bowdene_dma,bench_write_idle_cycles,2
bowdene_dma,bench_write_lines_per_cycle,1
bowdene_dma,bench_write_lines_per_cycle_span,0.999257
bowdene_dma,bench_write_lines_per_cycle_span_bound,0.999257
bowdene_dma,bench_write_owed_cycles,2
bowdene_dma,bench_write_span_idle_cycles,4
bowdene_dma,bench_write_window_cycles,4884
bowdene_dma,cell_area_um2,23332.4
bowdene_dma,core_area_um2,76585.3
bowdene_dma,die_area_um2,79161.6
bowdene_dma,excepted_endpoints,1224
bowdene_dma,exceptions,16
bowdene_dma,hold_slack_ns,0.004927
bowdene_dma,max_delays_ns,0.714
bowdene_dma,period_ns,0.714
bowdene_dma,power_mw,177.879
bowdene_dma,setup_slack_ns,0.023305
bowdene_dma,synth_cells,97851
bowdene_dma,timed_endpoints,157104
bowdene_dma,wire_length_um,2.15698e+06
