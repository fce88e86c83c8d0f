source [file dirname [info script]]/setup.tcl

open_stage $build/3_place.odb $func_sdc $setup_corners $block_libs

# GLOBAL ROUTE
# A trial of the placed top before the clock tree, to find where the band runs out of tracks.
set_routing_layers -signal M2-$signal_top_layer -clock M2-$signal_top_layer
set_global_routing_layer_adjustment M2-$signal_top_layer $groute_adjustment
global_route -verbose -allow_congestion -congestion_report_file $reports/4_groute_congestion.rpt

# TIMING WITH ROUTED WIRES
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_groute_paths.rpt
puts [format "global route: wns_ps %.1f tns_ps %.1f" [worst_slack -max] [total_negative_slack -max]]
