name,figure,value
ldr_tile,bench_cycles,1721
ldr_tile,bench_latency_cycles,8
ldr_tile,bench_port_gbps,940.8
ldr_tile,bench_resume_cycles,43
ldr_tile,cell_area_um2,5983.52
ldr_tile,core_area_um2,8328.1
ldr_tile,die_area_um2,8527.78
ldr_tile,excepted_endpoints,16
ldr_tile,exceptions,10
ldr_tile,hold_slack_ns,0.008916
ldr_tile,period_ns,0.68
ldr_tile,power_mw,22.0522
ldr_tile,setup_slack_ns,0.033112
ldr_tile,synth_cells,22685
ldr_tile,timed_endpoints,62198
ldr_tile,wire_length_um,256907
ldr_top,bench_cycles,1727
ldr_top,bench_latency_cycles,8
ldr_top,bench_port_gbps,940.8
ldr_top,bench_resume_cycles,43
ldr_top,cell_area_um2,15252.5
ldr_top,core_area_um2,241799
ldr_top,die_area_um2,243432
ldr_top,excepted_endpoints,9004
ldr_top,exceptions,31
ldr_top,hold_slack_ns,0.007341
ldr_top,max_delays_ns,33.72
ldr_top,period_ns,0.68
ldr_top,power_mw,267.149
ldr_top,setup_slack_ns,0.013519
ldr_top,synth_cells,53246
ldr_top,timed_endpoints,194676
ldr_top,wire_length_um,2.39535e+06
