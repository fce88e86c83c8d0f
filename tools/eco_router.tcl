# Settings of laypnr's repairs in the top's ECO stage (flow/hash_complex_eco/eco.tcl sources
# this file, named by ECO_ROUTER_SETTINGS in eco.mk, before its repairs).
# - area_per_period: how much area one percent of the period is worth. At the default the
#   repairs rated further steps as costing more than they gained (RSZ-9933) and stopped with
#   the ECO's worst endpoint 64 ps short; the ECO's cells are a small share of the top's area.
# - close_reachable: the repairs go on past the worst endpoint and close those within reach
#   (RSZ-9945).
# - effort high: more rounds of optimization.
set_opt_config -area_per_period 30 -close_reachable 1 -effort high
