name,figure,value
bwe,bench_chunk_latency_cycles,9
bwe,bench_chunk_latency_split_cycles,18
bwe,bench_chunk_latency_split_k1_cycles,10
bwe,bench_chunk_latency_split_k2_cycles,13
bwe,bench_chunk_latency_split_k3_cycles,18
bwe,bench_scanline_chunks,6536
bwe,bench_scanline_cycles,6535
bwe,cell_area_um2,11321.9
bwe,core_area_um2,38478.1
bwe,cycles_per_chunk,0.999847
bwe,die_area_um2,40327.6
bwe,excepted_endpoints,2390
bwe,exceptions,14
bwe,hold_slack_ns,0.004739
bwe,max_delays_ns,13.443
bwe,period_ns,0.943
bwe,power_mw,164.006
bwe,setup_slack_ns,0.011109
bwe,synth_cells,76288
bwe,timed_endpoints,52560
bwe,wire_length_um,662800
bwe-r121,bench_chunk_latency_cycles,9
bwe-r121,bench_chunk_latency_split_cycles,18
bwe-r121,bench_chunk_latency_split_k1_cycles,10
bwe-r121,bench_chunk_latency_split_k2_cycles,13
bwe-r121,bench_chunk_latency_split_k3_cycles,18
bwe-r121,bench_scanline_chunks,6536
bwe-r121,bench_scanline_cycles,6535
bwe-r121,cell_area_um2,11329
bwe-r121,core_area_um2,38478.1
bwe-r121,cycles_per_chunk,0.999847
bwe-r121,die_area_um2,40327.6
bwe-r121,excepted_endpoints,2394
bwe-r121,exceptions,14
bwe-r121,hold_slack_ns,0.002619
bwe-r121,max_delays_ns,13.443
bwe-r121,period_ns,0.943
bwe-r121,power_mw,163.704
bwe-r121,setup_slack_ns,0.015596
bwe-r121,synth_cells,76390
bwe-r121,timed_endpoints,52568
bwe-r121,wire_length_um,666366
