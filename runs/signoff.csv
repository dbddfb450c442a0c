name,figure,value
bowdene_dma,bench_cycles,9485
bowdene_dma,bench_read_idle_cycles,0
bowdene_dma,bench_read_lines_per_cycle,1
bowdene_dma,bench_read_window_cycles,5380
bowdene_dma,bench_write_idle_cycles,1
bowdene_dma,bench_write_lines_per_cycle,1
bowdene_dma,bench_write_lines_per_cycle_span,0.999257
bowdene_dma,bench_write_lines_per_cycle_span_bound,0.999257
bowdene_dma,bench_write_owed_cycles,1
bowdene_dma,bench_write_span_idle_cycles,4
bowdene_dma,bench_write_window_cycles,4900
bowdene_dma,cell_area_um2,23428
bowdene_dma,core_area_um2,76585.3
bowdene_dma,die_area_um2,79161.6
bowdene_dma,excepted_endpoints,1224
bowdene_dma,exceptions,16
bowdene_dma,hold_slack_ns,0.007828
bowdene_dma,max_delays_ns,0.714
bowdene_dma,period_ns,0.714
bowdene_dma,power_mw,180.096
bowdene_dma,setup_slack_ns,0.017314
bowdene_dma,synth_cells,97693
bowdene_dma,timed_endpoints,157104
bowdene_dma,wire_length_um,2.29508e+06
