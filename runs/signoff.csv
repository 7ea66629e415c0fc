name,figure,value
fpa_tile,bench_cycles,7384
fpa_tile,cell_area_um2,4648.67
fpa_tile,core_area_um2,8119.89
fpa_tile,die_area_um2,8538.63
fpa_tile,excepted_endpoints,0
fpa_tile,exceptions,2
fpa_tile,hold_slack_ns,0.007627
fpa_tile,period_ns,1.176
fpa_tile,power_mw,14.2253
fpa_tile,setup_slack_ns,0.05173
fpa_tile,synth_cells,33406
fpa_tile,tile_aspect,2
fpa_tile,timed_endpoints,18942
fpa_tile,wire_length_um,157201
fpa_top,bench_cycles,15655
fpa_top,bench_interactions_per_cycle,12
fpa_top,cell_area_um2,1648
fpa_top,core_area_um2,143488
fpa_top,die_area_um2,146795
fpa_top,excepted_endpoints,356
fpa_top,exceptions,18
fpa_top,hold_slack_ns,0.0054
fpa_top,max_delays_ns,16.176
fpa_top,period_ns,1.176
fpa_top,power_mw,183.1
fpa_top,setup_slack_ns,0.0816
fpa_top,synth_cells,6010
fpa_top,timed_endpoints,17162
fpa_top,wire_length_um,343658
