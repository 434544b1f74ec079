name,figure,value
puffin_dts,bench_event_cycles,1020
puffin_dts,bench_stall_cycles,552
puffin_dts,cell_area_um2,1.17021e+06
puffin_dts,core_area_um2,4.77948e+06
puffin_dts,die_area_um2,4.87505e+06
puffin_dts,excepted_endpoints,3050
puffin_dts,exceptions,10
puffin_dts,hold_slack_ns,0.089628
puffin_dts,max_delays_ns,68.316
puffin_dts,period_ns,8.316
puffin_dts,power_mw,163.984
puffin_dts,setup_slack_ns,0.761775
puffin_dts,synth_cells,45316
puffin_dts,timed_endpoints,49734
puffin_dts,wire_length_um,3.68465e+06
puffin_dts_eco1,bench_event_cycles,1020
puffin_dts_eco1,bench_stall_cycles,552
puffin_dts_eco1,cell_area_um2,1.18645e+06
puffin_dts_eco1,core_area_um2,4.99054e+06
puffin_dts_eco1,die_area_um2,5.0882e+06
puffin_dts_eco1,excepted_endpoints,3058
puffin_dts_eco1,exceptions,10
puffin_dts_eco1,hold_slack_ns,0.086841
puffin_dts_eco1,max_delays_ns,68.316
puffin_dts_eco1,period_ns,8.316
puffin_dts_eco1,power_mw,168.796
puffin_dts_eco1,setup_slack_ns,0.397866
puffin_dts_eco1,synth_cells,47387
puffin_dts_eco1,timed_endpoints,49778
puffin_dts_eco1,wire_length_um,3.84207e+06
puffin_tile,bench_tile_latency,16
puffin_tile,cell_area_um2,332124
puffin_tile,core_area_um2,516643
puffin_tile,die_area_um2,531851
puffin_tile,excepted_endpoints,0
puffin_tile,exceptions,2
puffin_tile,hold_slack_ns,0.053481
puffin_tile,period_ns,8.316
puffin_tile,power_mw,27.6609
puffin_tile,setup_slack_ns,0.696811
puffin_tile,synth_cells,19701
puffin_tile,timed_endpoints,9436
puffin_tile,wire_length_um,650089
