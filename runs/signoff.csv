name,figure,value
puffin_tile,bench_tile_latency,16
puffin_tile,cell_area_um2,340062
puffin_tile,core_area_um2,534432
puffin_tile,die_area_um2,550054
puffin_tile,excepted_endpoints,0
puffin_tile,exceptions,2
puffin_tile,hold_slack_ns,0.040865
puffin_tile,period_ns,8.316
puffin_tile,power_mw,27.9936
puffin_tile,setup_slack_ns,0.50852
puffin_tile,synth_cells,20880
puffin_tile,timed_endpoints,9296
puffin_tile,wire_length_um,672997
