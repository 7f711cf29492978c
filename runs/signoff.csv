name,figure,value
ssp_bank,bench_ack_latency_max,8
ssp_bank,bench_cycles,26565
ssp_bank,bench_flit_in_per_cycle,0.999
ssp_bank,bench_flit_out_per_cycle,0.9973
ssp_bank,bench_full_end_ns,4880.62
ssp_bank,bench_full_start_ns,1130.62
ssp_bank,bench_idle_end_ns,33206.9
ssp_bank,bench_idle_start_ns,32456.9
ssp_bank,bench_req_per_cycle,0.9993
ssp_bank,cell_area_um2,5603.15
ssp_bank,core_area_um2,11152.7
ssp_bank,die_area_um2,11613.6
ssp_bank,excepted_endpoints,0
ssp_bank,exceptions,2
ssp_bank,hold_slack_ns,0.002226
ssp_bank,period_ns,1.25
ssp_bank,power_mw,33.0664
ssp_bank,setup_slack_ns,0.012851
ssp_bank,synth_cells,34175
ssp_bank,timed_endpoints,29622
ssp_bank,wire_length_um,251654
ssp_ring_stop,bench_ack_latency_max,8
ssp_ring_stop,bench_cycles,26565
ssp_ring_stop,bench_flit_in_per_cycle,0.999
ssp_ring_stop,bench_flit_out_per_cycle,0.9973
ssp_ring_stop,bench_full_end_ns,4880.62
ssp_ring_stop,bench_full_start_ns,1130.62
ssp_ring_stop,bench_idle_end_ns,33206.9
ssp_ring_stop,bench_idle_start_ns,32456.9
ssp_ring_stop,bench_req_per_cycle,0.9993
ssp_ring_stop,cell_area_um2,5988.33
ssp_ring_stop,core_area_um2,9802.43
ssp_ring_stop,die_area_um2,10241.9
ssp_ring_stop,excepted_endpoints,0
ssp_ring_stop,exceptions,2
ssp_ring_stop,hold_slack_ns,0.0074
ssp_ring_stop,period_ns,1.25
ssp_ring_stop,power_mw,17.2246
ssp_ring_stop,setup_slack_ns,0.025933
ssp_ring_stop,synth_cells,33166
ssp_ring_stop,timed_endpoints,35498
ssp_ring_stop,wire_length_um,289031
ssp_top,bench_ack_latency_max,8
ssp_top,bench_cycles,26565
ssp_top,bench_flit_in_per_cycle,0.999
ssp_top,bench_flit_out_per_cycle,0.9973
ssp_top,bench_full_end_ns,4880.62
ssp_top,bench_full_start_ns,1130.62
ssp_top,bench_idle_end_ns,33206.9
ssp_top,bench_idle_start_ns,32456.9
ssp_top,bench_req_per_cycle,0.9993
ssp_top,cell_area_um2,6979.01
ssp_top,core_area_um2,90106.7
ssp_top,die_area_um2,91448.1
ssp_top,excepted_endpoints,80
ssp_top,exceptions,9
ssp_top,hold_slack_ns,0.011127
ssp_top,max_delays_ns,1.25
ssp_top,period_ns,1.25
ssp_top,power_mw,176.659
ssp_top,setup_slack_ns,0.000793
ssp_top,synth_cells,28873
ssp_top,timed_endpoints,32361
ssp_top,wire_length_um,1.36862e+06
