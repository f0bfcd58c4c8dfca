name,figure,value
caprx_tile,bench_cycles,2600
caprx_tile,bench_symbols_per_cycle,1
caprx_tile,cell_area_um2,3921.89
caprx_tile,core_area_um2,5877.74
caprx_tile,die_area_um2,6222.94
caprx_tile,excepted_endpoints,0
caprx_tile,exceptions,2
caprx_tile,hold_slack_ns,0.012801
caprx_tile,period_ns,1
caprx_tile,power_mw,14.2012
caprx_tile,setup_slack_ns,-0.017712
caprx_tile,synth_cells,29109
caprx_tile,timed_endpoints,5872
caprx_tile,wire_length_um,156441
