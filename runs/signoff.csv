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
tni6,bench_cycles,27488
tni6,bench_engines,6
tni6,bench_tile_interval,175
tni6,cell_area_um2,8927.1
tni6,core_area_um2,58605.2
tni6,die_area_um2,60842.3
tni6,engine_cycles_per_tile,1050
tni6,excepted_endpoints,14
tni6,exceptions,8
tni6,hold_slack_ns,0.003928
tni6,max_delays_ns,10.952
tni6,period_ns,0.952
tni6,power_mw,238.434
tni6,setup_slack_ns,0.022924
tni6,synth_cells,50464
tni6,timed_endpoints,48143
tni6,wire_length_um,777550
tni_engine,bench_cycles,27488
tni_engine,bench_engines,6
tni_engine,bench_tile_interval,175
tni_engine,cell_area_um2,1985.8
tni_engine,core_area_um2,3849.12
tni_engine,die_area_um2,3891.11
tni_engine,excepted_endpoints,0
tni_engine,exceptions,2
tni_engine,hold_slack_ns,0.013883
tni_engine,period_ns,0.952
tni_engine,power_mw,20.394
tni_engine,setup_slack_ns,0.028013
tni_engine,synth_cells,12899
tni_engine,timed_endpoints,9624
tni_engine,wire_length_um,60762.5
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
