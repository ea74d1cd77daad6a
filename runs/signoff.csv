name,figure,value
lichen_dseq,bench_desc_rate_pct,100
lichen_dseq,bench_event_rate_pct,100
lichen_dseq,bench_hdr_latency_cycles,8
lichen_dseq,bench_mbist_from_ns,1777
lichen_dseq,bench_mbist_to_ns,4590
lichen_dseq,bench_workload_from_ns,898
lichen_dseq,bench_workload_to_ns,11608
lichen_dseq,cell_area_um2,8881.26
lichen_dseq,core_area_um2,21077.2
lichen_dseq,die_area_um2,22641.5
lichen_dseq,die_aspect,1.50022
lichen_dseq,excepted_endpoints,3078
lichen_dseq,exceptions,22
lichen_dseq,hold_slack_ns,0.012492
lichen_dseq,max_delays_ns,11.111
lichen_dseq,period_ns,1.111
lichen_dseq,power_mw,40.395
lichen_dseq,setup_slack_ns,0.057178
lichen_dseq,synth_cells,45602
lichen_dseq,timed_endpoints,131537
lichen_dseq,wire_length_um,410653
lichen_dseq_base,bench_desc_rate_pct,100
lichen_dseq_base,bench_event_rate_pct,100
lichen_dseq_base,bench_hdr_latency_cycles,8
lichen_dseq_base,bench_mbist_from_ns,1777
lichen_dseq_base,bench_mbist_to_ns,4590
lichen_dseq_base,bench_workload_from_ns,898
lichen_dseq_base,bench_workload_to_ns,11608
lichen_dseq_base,cell_area_um2,8881.26
lichen_dseq_base,core_area_um2,21077.2
lichen_dseq_base,die_area_um2,22641.5
lichen_dseq_base,die_aspect,1.50022
lichen_dseq_base,excepted_endpoints,3074
lichen_dseq_base,exceptions,22
lichen_dseq_base,hold_slack_ns,0.012492
lichen_dseq_base,max_delays_ns,11.111
lichen_dseq_base,period_ns,1.111
lichen_dseq_base,power_mw,40.395
lichen_dseq_base,setup_slack_ns,0.057178
lichen_dseq_base,synth_cells,45905
lichen_dseq_base,timed_endpoints,131533
lichen_dseq_base,wire_length_um,410603
