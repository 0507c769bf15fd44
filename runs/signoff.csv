name,figure,value
ilish_mus,bench_lanes,3
ilish_mus,bench_selection_cycles,33546
ilish_mus,cell_area_um2,12449.1
ilish_mus,core_area_um2,31251
ilish_mus,die_area_um2,32819.3
ilish_mus,excepted_endpoints,8
ilish_mus,exceptions,6
ilish_mus,hold_slack_ns,0.009184
ilish_mus,max_delays_ns,1
ilish_mus,period_ns,0.9042
ilish_mus,power_mw,35.5638
ilish_mus,selection_cycles_four_lanes,25159.5
ilish_mus,setup_slack_ns,0.015931
ilish_mus,synth_cells,68181
ilish_mus,timed_endpoints,60946
ilish_mus,wire_length_um,491001
