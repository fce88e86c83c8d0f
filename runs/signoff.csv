name,figure,value
hash_complex,bench_cycles,1984
hash_complex,bench_lookups_per_ns,4.2017
hash_complex,bench_steady_from_ns,187.545
hash_complex,bench_steady_to_ns,1710.74
hash_complex,cell_area_um2,21055.7
hash_complex,core_area_um2,183791
hash_complex,die_area_um2,185682
hash_complex,excepted_endpoints,0
hash_complex,exceptions,2
hash_complex,hold_slack_ns,0.010687
hash_complex,period_ns,0.952
hash_complex,power_mw,354.274
hash_complex,setup_slack_ns,0.011098
hash_complex,synth_cells,78056
hash_complex,timed_endpoints,109282
hash_complex,wire_length_um,2.36365e+06
hash_complex-eco,bench_cycles,1984
hash_complex-eco,bench_lookups_per_ns,4.2017
hash_complex-eco,bench_steady_from_ns,187.545
hash_complex-eco,bench_steady_to_ns,1710.74
hash_complex-eco,cell_area_um2,21657
hash_complex-eco,core_area_um2,183791
hash_complex-eco,die_area_um2,185682
hash_complex-eco,excepted_endpoints,0
hash_complex-eco,exceptions,1
hash_complex-eco,hold_slack_ns,0.010683
hash_complex-eco,period_ns,0.952
hash_complex-eco,power_mw,354.579
hash_complex-eco,setup_slack_ns,0.012684
hash_complex-eco,synth_cells,78910
hash_complex-eco,timed_endpoints,134386
hash_complex-eco,wire_length_um,2.48156e+06
hash_tile,bench_cycles,1984
hash_tile,bench_lookups_per_ns,4.2017
hash_tile,bench_steady_from_ns,187.545
hash_tile,bench_steady_to_ns,1710.74
hash_tile,cell_area_um2,7677.51
hash_tile,core_area_um2,10711.3
hash_tile,die_area_um2,10937.9
hash_tile,excepted_endpoints,0
hash_tile,exceptions,1
hash_tile,hold_slack_ns,0.009763
hash_tile,period_ns,0.952
hash_tile,power_mw,18.1303
hash_tile,setup_slack_ns,0.039169
hash_tile,synth_cells,39646
hash_tile,timed_endpoints,38208
hash_tile,wire_length_um,298686
