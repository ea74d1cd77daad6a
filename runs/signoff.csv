name,figure,value
lichen_dseq,bench_desc_rate_pct,100
lichen_dseq,bench_event_rate_pct,100
lichen_dseq,bench_hdr_latency_cycles,8
lichen_dseq,bench_mbist_from_ns,1777
lichen_dseq,bench_mbist_to_ns,4590
lichen_dseq,bench_workload_from_ns,898
lichen_dseq,bench_workload_to_ns,11608
lichen_dseq,cell_area_um2,8844.3
lichen_dseq,core_area_um2,21077.2
lichen_dseq,die_area_um2,22641.5
lichen_dseq,die_aspect,1.50022
lichen_dseq,excepted_endpoints,4290
lichen_dseq,exceptions,23
lichen_dseq,hold_slack_ns,0.015732
lichen_dseq,max_delays_ns,11.111
lichen_dseq,period_ns,1.111
lichen_dseq,power_mw,38.8078
lichen_dseq,setup_slack_ns,0.161776
lichen_dseq,synth_cells,44578
lichen_dseq,timed_endpoints,133046
lichen_dseq,wire_length_um,402950
lichen_dseq_1ghz,bench_desc_rate_pct,100
lichen_dseq_1ghz,bench_event_rate_pct,100
lichen_dseq_1ghz,bench_hdr_latency_cycles,8
lichen_dseq_1ghz,bench_mbist_from_ns,1696
lichen_dseq_1ghz,bench_mbist_to_ns,4228
lichen_dseq_1ghz,bench_workload_from_ns,854
lichen_dseq_1ghz,bench_workload_to_ns,10593
lichen_dseq_1ghz,cell_area_um2,8844.3
lichen_dseq_1ghz,core_area_um2,21077.2
lichen_dseq_1ghz,die_area_um2,22641.5
lichen_dseq_1ghz,die_aspect,1.50022
lichen_dseq_1ghz,excepted_endpoints,4290
lichen_dseq_1ghz,exceptions,23
lichen_dseq_1ghz,hold_slack_ns,0.015732
lichen_dseq_1ghz,max_delays_ns,11
lichen_dseq_1ghz,period_ns,1
lichen_dseq_1ghz,power_mw,43.1457
lichen_dseq_1ghz,setup_slack_ns,0.050776
lichen_dseq_1ghz,synth_cells,44578
lichen_dseq_1ghz,timed_endpoints,133046
lichen_dseq_1ghz,wire_length_um,402950
lichen_dseq_portrait,bench_desc_rate_pct,100
lichen_dseq_portrait,bench_event_rate_pct,100
lichen_dseq_portrait,bench_hdr_latency_cycles,8
lichen_dseq_portrait,bench_mbist_from_ns,1777
lichen_dseq_portrait,bench_mbist_to_ns,4590
lichen_dseq_portrait,bench_workload_from_ns,898
lichen_dseq_portrait,bench_workload_to_ns,11608
lichen_dseq_portrait,cell_area_um2,8801.13
lichen_dseq_portrait,core_area_um2,21058
lichen_dseq_portrait,die_area_um2,22641.5
lichen_dseq_portrait,die_aspect,0.666569
lichen_dseq_portrait,excepted_endpoints,4290
lichen_dseq_portrait,exceptions,23
lichen_dseq_portrait,hold_slack_ns,0.015531
lichen_dseq_portrait,max_delays_ns,11.111
lichen_dseq_portrait,period_ns,1.111
lichen_dseq_portrait,power_mw,39.2817
lichen_dseq_portrait,setup_slack_ns,0.169012
lichen_dseq_portrait,synth_cells,44578
lichen_dseq_portrait,timed_endpoints,133053
lichen_dseq_portrait,wire_length_um,436757
lichen_dseq_portrait_1ghz,bench_desc_rate_pct,100
lichen_dseq_portrait_1ghz,bench_event_rate_pct,100
lichen_dseq_portrait_1ghz,bench_hdr_latency_cycles,8
lichen_dseq_portrait_1ghz,bench_mbist_from_ns,1696
lichen_dseq_portrait_1ghz,bench_mbist_to_ns,4228
lichen_dseq_portrait_1ghz,bench_workload_from_ns,854
lichen_dseq_portrait_1ghz,bench_workload_to_ns,10593
lichen_dseq_portrait_1ghz,cell_area_um2,8801.13
lichen_dseq_portrait_1ghz,core_area_um2,21058
lichen_dseq_portrait_1ghz,die_area_um2,22641.5
lichen_dseq_portrait_1ghz,die_aspect,0.666569
lichen_dseq_portrait_1ghz,excepted_endpoints,4290
lichen_dseq_portrait_1ghz,exceptions,23
lichen_dseq_portrait_1ghz,hold_slack_ns,0.015531
lichen_dseq_portrait_1ghz,max_delays_ns,11
lichen_dseq_portrait_1ghz,period_ns,1
lichen_dseq_portrait_1ghz,power_mw,43.6712
lichen_dseq_portrait_1ghz,setup_slack_ns,0.058012
lichen_dseq_portrait_1ghz,synth_cells,44578
lichen_dseq_portrait_1ghz,timed_endpoints,133053
lichen_dseq_portrait_1ghz,wire_length_um,436757
