name,figure,value
venc,bench_cycles,37874
venc,bench_cycles_per_mb,256
venc,bench_virus_cycles_per_mb,258.46
venc,bench_virus_from_ns,218600
venc,bench_virus_to_ns,326483
venc,cell_area_um2,995743
venc,core_area_um2,3.53487e+06
venc,die_area_um2,3.82914e+06
venc,excepted_endpoints,708
venc,exceptions,15
venc,hold_slack_ns,0.071336
venc,max_delays_ns,8.695
venc,period_ns,8.695
venc,power_mw,110.403
venc,setup_slack_ns,0.642692
venc,synth_cells,45461
venc,timed_endpoints,49555
venc,wire_length_um,3.51261e+06
