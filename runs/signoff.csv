name,figure,value
fpa_tile,bench_cycles,7384
fpa_tile,cell_area_um2,4649.08
fpa_tile,core_area_um2,8119.89
fpa_tile,die_area_um2,8538.63
fpa_tile,excepted_endpoints,0
fpa_tile,exceptions,1
fpa_tile,hold_slack_ns,0.007102
fpa_tile,period_ns,1.176
fpa_tile,power_mw,14.2231
fpa_tile,setup_slack_ns,0.055256
fpa_tile,synth_cells,33406
fpa_tile,tile_aspect,2
fpa_tile,timed_endpoints,23497
fpa_tile,wire_length_um,157274
fpa_top,bench_cycles,15646
fpa_top,bench_interactions_per_cycle,12
fpa_top,cell_area_um2,1697.16
fpa_top,core_area_um2,143488
fpa_top,die_area_um2,146795
fpa_top,excepted_endpoints,652
fpa_top,exceptions,17
fpa_top,hold_slack_ns,0.005401
fpa_top,max_delays_ns,16.176
fpa_top,period_ns,1.176
fpa_top,power_mw,183.62
fpa_top,setup_slack_ns,0.081026
fpa_top,synth_cells,6107
fpa_top,timed_endpoints,18821
fpa_top,wire_length_um,346237
