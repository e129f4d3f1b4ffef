name,figure,value
venc,bench_cycles,37877
venc,bench_cycles_per_mb,256
venc,bench_virus_cycles_per_mb,259.06
venc,bench_virus_from_ns,146323
venc,bench_virus_to_ns,218413
venc,cell_area_um2,1.01276e+06
venc,core_area_um2,3.53487e+06
venc,die_area_um2,3.82914e+06
venc,excepted_endpoints,704
venc,exceptions,15
venc,hold_slack_ns,0.076291
venc,max_delays_ns,8.695
venc,period_ns,8.695
venc,power_mw,160.538
venc,setup_slack_ns,0.273575
venc,synth_cells,47028
venc,timed_endpoints,49857
venc,wire_length_um,3.48886e+06
venc2,bench_cycles,37877
venc2,bench_cycles_per_mb,256
venc2,bench_virus_cycles_per_mb,259.06
venc2,bench_virus_from_ns,146323
venc2,bench_virus_to_ns,218413
venc2,cell_area_um2,964796
venc2,core_area_um2,3.36184e+06
venc2,die_area_um2,3.65509e+06
venc2,excepted_endpoints,712
venc2,exceptions,15
venc2,hold_slack_ns,0.054354
venc2,max_delays_ns,8.695
venc2,period_ns,8.695
venc2,power_mw,157.006
venc2,setup_slack_ns,0.531421
venc2,synth_cells,45500
venc2,timed_endpoints,47511
venc2,wire_length_um,3.67524e+06
venc2_p60,bench_cycles,38699
venc2_p60,bench_cycles_per_mb,256
venc2_p60,bench_virus_cycles_per_mb,259.06
venc2_p60,bench_virus_from_ns,130696
venc2_p60,bench_virus_to_ns,192108
venc2_p60,cell_area_um2,970290
venc2_p60,core_area_um2,3.36184e+06
venc2_p60,die_area_um2,3.65509e+06
venc2_p60,excepted_endpoints,704
venc2_p60,exceptions,15
venc2_p60,hold_slack_ns,0.073467
venc2_p60,max_delays_ns,7.407
venc2_p60,period_ns,7.407
venc2_p60,power_mw,184.103
venc2_p60,setup_slack_ns,0.075904
venc2_p60,synth_cells,46021
venc2_p60,timed_endpoints,47508
venc2_p60,wire_length_um,3.6024e+06
venc2_w4,bench_cycles,37877
venc2_w4,bench_cycles_per_mb,256
venc2_w4,bench_virus_cycles_per_mb,259.06
venc2_w4,bench_virus_from_ns,146323
venc2_w4,bench_virus_to_ns,218413
venc2_w4,cell_area_um2,916319
venc2_w4,core_area_um2,3.10228e+06
venc2_w4,die_area_um2,3.39401e+06
venc2_w4,excepted_endpoints,720
venc2_w4,exceptions,15
venc2_w4,hold_slack_ns,0.066914
venc2_w4,max_delays_ns,8.695
venc2_w4,period_ns,8.695
venc2_w4,power_mw,129.188
venc2_w4,setup_slack_ns,0.521377
venc2_w4,synth_cells,44527
venc2_w4,timed_endpoints,43264
venc2_w4,wire_length_um,3.06057e+06
venc2_w4_p60,bench_cycles,38699
venc2_w4_p60,bench_cycles_per_mb,256
venc2_w4_p60,bench_virus_cycles_per_mb,259.06
venc2_w4_p60,bench_virus_from_ns,130696
venc2_w4_p60,bench_virus_to_ns,192108
venc2_w4_p60,cell_area_um2,925036
venc2_w4_p60,core_area_um2,3.10228e+06
venc2_w4_p60,die_area_um2,3.39401e+06
venc2_w4_p60,excepted_endpoints,716
venc2_w4_p60,exceptions,15
venc2_w4_p60,hold_slack_ns,0.075087
venc2_w4_p60,max_delays_ns,7.407
venc2_w4_p60,period_ns,7.407
venc2_w4_p60,power_mw,151.874
venc2_w4_p60,setup_slack_ns,0.006123
venc2_w4_p60,synth_cells,45105
venc2_w4_p60,timed_endpoints,43262
venc2_w4_p60,wire_length_um,3.12352e+06
venc_eco,bench_cycles,37877
venc_eco,bench_cycles_per_mb,256
venc_eco,bench_virus_cycles_per_mb,259.06
venc_eco,bench_virus_from_ns,146323
venc_eco,bench_virus_to_ns,218413
venc_eco,cell_area_um2,1.01298e+06
venc_eco,core_area_um2,3.53487e+06
venc_eco,die_area_um2,3.82914e+06
venc_eco,excepted_endpoints,708
venc_eco,exceptions,15
venc_eco,hold_slack_ns,0.076401
venc_eco,max_delays_ns,8.695
venc_eco,period_ns,8.695
venc_eco,power_mw,160.568
venc_eco,setup_slack_ns,0.272742
venc_eco,synth_cells,46891
venc_eco,timed_endpoints,49867
venc_eco,wire_length_um,3.49418e+06
venc_metal,bench_cycles,37877
venc_metal,bench_cycles_per_mb,256
venc_metal,bench_virus_cycles_per_mb,259.06
venc_metal,bench_virus_from_ns,146323
venc_metal,bench_virus_to_ns,218413
venc_metal,cell_area_um2,1.02112e+06
venc_metal,core_area_um2,3.53487e+06
venc_metal,die_area_um2,3.82914e+06
venc_metal,excepted_endpoints,712
venc_metal,exceptions,15
venc_metal,hold_slack_ns,0.076429
venc_metal,max_delays_ns,8.695
venc_metal,period_ns,8.695
venc_metal,power_mw,160.583
venc_metal,setup_slack_ns,0.271682
venc_metal,synth_cells,46830
venc_metal,timed_endpoints,49877
venc_metal,wire_length_um,3.50301e+06
venc_p60,bench_cycles,38699
venc_p60,bench_cycles_per_mb,256
venc_p60,bench_virus_cycles_per_mb,259.06
venc_p60,bench_virus_from_ns,130696
venc_p60,bench_virus_to_ns,192108
venc_p60,cell_area_um2,1.01913e+06
venc_p60,core_area_um2,3.53487e+06
venc_p60,die_area_um2,3.82914e+06
venc_p60,excepted_endpoints,704
venc_p60,exceptions,15
venc_p60,hold_slack_ns,0.088891
venc_p60,max_delays_ns,7.407
venc_p60,period_ns,7.407
venc_p60,power_mw,188.868
venc_p60,setup_slack_ns,0.011857
venc_p60,synth_cells,47198
venc_p60,timed_endpoints,49857
venc_p60,wire_length_um,3.5007e+06
venc_p60_eco,bench_cycles,38699
venc_p60_eco,bench_cycles_per_mb,256
venc_p60_eco,bench_virus_cycles_per_mb,259.06
venc_p60_eco,bench_virus_from_ns,130696
venc_p60_eco,bench_virus_to_ns,192108
venc_p60_eco,cell_area_um2,1.01934e+06
venc_p60_eco,core_area_um2,3.53487e+06
venc_p60_eco,die_area_um2,3.82914e+06
venc_p60_eco,excepted_endpoints,708
venc_p60_eco,exceptions,15
venc_p60_eco,hold_slack_ns,0.088959
venc_p60_eco,max_delays_ns,7.407
venc_p60_eco,period_ns,7.407
venc_p60_eco,power_mw,188.894
venc_p60_eco,setup_slack_ns,0.011211
venc_p60_eco,synth_cells,47356
venc_p60_eco,timed_endpoints,49867
venc_p60_eco,wire_length_um,3.50705e+06
venc_p60_metal,bench_cycles,38699
venc_p60_metal,bench_cycles_per_mb,256
venc_p60_metal,bench_virus_cycles_per_mb,259.06
venc_p60_metal,bench_virus_from_ns,130696
venc_p60_metal,bench_virus_to_ns,192108
venc_p60_metal,cell_area_um2,1.02747e+06
venc_p60_metal,core_area_um2,3.53487e+06
venc_p60_metal,die_area_um2,3.82914e+06
venc_p60_metal,excepted_endpoints,712
venc_p60_metal,exceptions,15
venc_p60_metal,hold_slack_ns,0.088965
venc_p60_metal,max_delays_ns,7.407
venc_p60_metal,period_ns,7.407
venc_p60_metal,power_mw,188.914
venc_p60_metal,setup_slack_ns,0.011211
venc_p60_metal,synth_cells,47130
venc_p60_metal,timed_endpoints,49879
venc_p60_metal,wire_length_um,3.51651e+06
venc_p60_spare,bench_cycles,38699
venc_p60_spare,bench_cycles_per_mb,256
venc_p60_spare,bench_virus_cycles_per_mb,259.06
venc_p60_spare,bench_virus_from_ns,130696
venc_p60_spare,bench_virus_to_ns,192108
venc_p60_spare,cell_area_um2,1.02747e+06
venc_p60_spare,core_area_um2,3.53487e+06
venc_p60_spare,die_area_um2,3.82914e+06
venc_p60_spare,excepted_endpoints,708
venc_p60_spare,exceptions,15
venc_p60_spare,hold_slack_ns,0.088958
venc_p60_spare,max_delays_ns,7.407
venc_p60_spare,period_ns,7.407
venc_p60_spare,power_mw,188.895
venc_p60_spare,setup_slack_ns,0.011211
venc_p60_spare,synth_cells,47356
venc_p60_spare,timed_endpoints,49867
venc_p60_spare,wire_length_um,3.51179e+06
venc_spare,bench_cycles,37877
venc_spare,bench_cycles_per_mb,256
venc_spare,bench_virus_cycles_per_mb,259.06
venc_spare,bench_virus_from_ns,146323
venc_spare,bench_virus_to_ns,218413
venc_spare,cell_area_um2,1.02112e+06
venc_spare,core_area_um2,3.53487e+06
venc_spare,die_area_um2,3.82914e+06
venc_spare,excepted_endpoints,708
venc_spare,exceptions,15
venc_spare,hold_slack_ns,0.076403
venc_spare,max_delays_ns,8.695
venc_spare,period_ns,8.695
venc_spare,power_mw,160.569
venc_spare,setup_slack_ns,0.272001
venc_spare,synth_cells,46891
venc_spare,timed_endpoints,49867
venc_spare,wire_length_um,3.49862e+06
