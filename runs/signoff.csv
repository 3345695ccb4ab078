name,figure,value
atikokan_cat,bench_latency_max_cycles,10
atikokan_cat,bench_latency_min_cycles,10
atikokan_cat,bench_lookup_rate_mlps,900
atikokan_cat,bench_lost_lookups,0
atikokan_cat,cell_area_um2,5695.85
atikokan_cat,core_area_um2,32554.6
atikokan_cat,die_area_um2,34146.2
atikokan_cat,excepted_endpoints,0
atikokan_cat,exceptions,2
atikokan_cat,hold_slack_ns,0.005429
atikokan_cat,period_ns,1
atikokan_cat,power_mw,40.0014
atikokan_cat,setup_slack_ns,0.008245
atikokan_cat,synth_cells,31410
atikokan_cat,timed_endpoints,30430
atikokan_cat,wire_length_um,355831
atikokan_cat_eco,bench_latency_max_cycles,10
atikokan_cat_eco,bench_latency_min_cycles,10
atikokan_cat_eco,bench_lookup_rate_mlps,900
atikokan_cat_eco,bench_lost_lookups,0
atikokan_cat_eco,cell_area_um2,5936.19
atikokan_cat_eco,core_area_um2,32554.6
atikokan_cat_eco,die_area_um2,34146.2
atikokan_cat_eco,excepted_endpoints,0
atikokan_cat_eco,exceptions,2
atikokan_cat_eco,hold_slack_ns,0.010123
atikokan_cat_eco,period_ns,1
atikokan_cat_eco,power_mw,40.4328
atikokan_cat_eco,setup_slack_ns,0.008345
atikokan_cat_eco,synth_cells,31801
atikokan_cat_eco,timed_endpoints,30822
atikokan_cat_eco,wire_length_um,378789
