name,figure,value
jacamar_gemm,bench_channels_per_tile,4
jacamar_gemm,bench_cycles,3255
jacamar_gemm,bench_dense_macs_per_cycle,250.5
jacamar_gemm,bench_read_to_accumulator_cycles,10
jacamar_gemm,cell_area_um2,4769.63
jacamar_gemm,core_area_um2,129341
jacamar_gemm,dense_mac_efficiency,0.978516
jacamar_gemm,die_area_um2,132467
jacamar_gemm,excepted_endpoints,5995
jacamar_gemm,exceptions,7
jacamar_gemm,hold_slack_ns,0.006732
jacamar_gemm,max_delays_ns,1
jacamar_gemm,period_ns,1
jacamar_gemm,power_mw,113.912
jacamar_gemm,setup_slack_ns,0.002505
jacamar_gemm,synth_cells,24721
jacamar_gemm,timed_endpoints,24724
jacamar_gemm,wire_length_um,615525
jg_tile,bench_channels_per_tile,4
jg_tile,bench_cycles,3255
jg_tile,bench_dense_macs_per_cycle,250.5
jg_tile,cell_area_um2,2215.99
jg_tile,core_area_um2,3720.15
jg_tile,die_area_um2,3988.3
jg_tile,excepted_endpoints,0
jg_tile,exceptions,2
jg_tile,hold_slack_ns,0.004927
jg_tile,period_ns,1
jg_tile,power_mw,6.67081
jg_tile,setup_slack_ns,0.02609
jg_tile,synth_cells,15710
jg_tile,timed_endpoints,5976
jg_tile,wire_length_um,61786.8
