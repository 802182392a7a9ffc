name,figure,value
retx_slice,bench_ack1_cycles,41
retx_slice,bench_ack1_release_cycles,10
retx_slice,bench_ack64_cycles,25
retx_slice,bench_idle_end_ns,15326
retx_slice,bench_idle_start_ns,12546
retx_slice,bench_load_end_ns,11725
retx_slice,bench_load_start_ns,826
retx_slice,bench_record_stall_cycles,0
retx_slice,cell_area_um2,24652.4
retx_slice,core_area_um2,72572.8
retx_slice,die_area_um2,74968.6
retx_slice,excepted_endpoints,300
retx_slice,exceptions,6
retx_slice,hold_slack_ns,-0.049007
retx_slice,max_delays_ns,1
retx_slice,period_ns,1.111
retx_slice,power_mw,92.4351
retx_slice,setup_slack_ns,-0.253405
retx_slice,synth_cells,166183
retx_slice,timed_endpoints,103842
retx_slice,wire_length_um,1.84126e+06
