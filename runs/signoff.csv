name,figure,value
monywa_cluster,bench_cycles,3574
monywa_cluster,bench_ipc_peak,1
monywa_cluster,cell_area_um2,3.13649e+06
monywa_cluster,core_area_um2,4.49568e+06
monywa_cluster,die_area_um2,4.65369e+06
monywa_cluster,die_aspect,1.49983
monywa_cluster,excepted_endpoints,10762
monywa_cluster,exceptions,5
monywa_cluster,hold_slack_ns,0.000593
monywa_cluster,multicycles,2
monywa_cluster,period_ns,8
monywa_cluster,power_mw,107.13
monywa_cluster,setup_slack_ns,-0.125377
monywa_cluster,synth_cells,108689
monywa_cluster,timed_endpoints,91190
monywa_cluster,wire_length_um,9.44606e+06
