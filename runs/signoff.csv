name,figure,value
bowdene_dma,bench_cycles,7933
bowdene_dma,bench_read_lines_per_cycle,0.931
bowdene_dma,bench_write_lines_per_cycle,0.93
bowdene_dma,cell_area_um2,21134.9
bowdene_dma,core_area_um2,76999.2
bowdene_dma,die_area_um2,79572.1
bowdene_dma,excepted_endpoints,1224
bowdene_dma,exceptions,16
bowdene_dma,hold_slack_ns,0.007228
bowdene_dma,max_delays_ns,0.714
bowdene_dma,period_ns,0.714
bowdene_dma,power_mw,164.016
bowdene_dma,setup_slack_ns,0.005454
bowdene_dma,synth_cells,90113
bowdene_dma,timed_endpoints,139062
bowdene_dma,wire_length_um,2.09762e+06
