name,figure,value
ssp_ring_stop,bench_ack_latency_max,8
ssp_ring_stop,bench_cycles,4765
ssp_ring_stop,bench_flit_in_per_cycle,0.8943
ssp_ring_stop,bench_flit_out_per_cycle,0.9607
ssp_ring_stop,bench_full_end_ns,4880.62
ssp_ring_stop,bench_full_start_ns,1130.62
ssp_ring_stop,bench_idle_end_ns,5956.88
ssp_ring_stop,bench_idle_start_ns,5206.88
ssp_ring_stop,bench_req_per_cycle,0.9257
ssp_ring_stop,cell_area_um2,5684.45
ssp_ring_stop,core_area_um2,9802.43
ssp_ring_stop,die_area_um2,10241.9
ssp_ring_stop,excepted_endpoints,0
ssp_ring_stop,exceptions,2
ssp_ring_stop,hold_slack_ns,0.001056
ssp_ring_stop,period_ns,1.25
ssp_ring_stop,power_mw,15.3259
ssp_ring_stop,setup_slack_ns,-0.000192
ssp_ring_stop,synth_cells,31841
ssp_ring_stop,timed_endpoints,33876
ssp_ring_stop,wire_length_um,264560
