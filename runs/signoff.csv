name,figure,value
tni,bench_cycles,49496
tni,bench_engines,3
tni,bench_tile_interval,346
tni,cell_area_um2,14899.2
tni,core_area_um2,46873.1
tni,die_area_um2,48875.8
tni,engine_cycles_per_tile,1038
tni,excepted_endpoints,18
tni,exceptions,8
tni,hold_slack_ns,0.006533
tni,max_delays_ns,10.952
tni,period_ns,0.952
tni,power_mw,181.256
tni,setup_slack_ns,0.04686
tni,synth_cells,89336
tni,timed_endpoints,74254
tni,wire_length_um,691995
tni_rev2,bench_cycles,49496
tni_rev2,bench_engines,3
tni_rev2,bench_tile_interval,346
tni_rev2,cell_area_um2,14899.2
tni_rev2,core_area_um2,46873.1
tni_rev2,die_area_um2,48875.8
tni_rev2,engine_cycles_per_tile,1038
tni_rev2,excepted_endpoints,18
tni_rev2,exceptions,8
tni_rev2,hold_slack_ns,0.004542
tni_rev2,max_delays_ns,10.952
tni_rev2,period_ns,0.952
tni_rev2,power_mw,181.263
tni_rev2,setup_slack_ns,0.046861
tni_rev2,synth_cells,88775
tni_rev2,timed_endpoints,74266
tni_rev2,wire_length_um,692544
