# ===========================================================================
# global_route.tcl : global route and its timing reading
# ===========================================================================

source flow/load.tcl

define_corners ss ff
read_libraries SS ss
read_libraries FF ff
load_design $build_dir/4_cts.odb

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set ::clock_tree_built 1
read_constraints

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Signals use M2 to M7. Clock nets above the leaf buffers stay on M5 to M7,
# and leaf nets take the signal layers.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The congestion rounds stop at 5 and the overflow is left to the detailed
# router. On run 8 each round took one to four minutes, and after 30 rounds
# the router began 30 more with the non-default rules dropped.
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $reports/5_global_route_congestion.rpt

write_db $build_dir/5_1_grt.odb

# No repair is made here. On run 8, repair in incremental global-route mode
# had not ended after 20 minutes, so the route goes on with the hold repair
# of the clock-tree stage, and sign-off judges hold on the routed database.

estimate_parasitics -global_routing
set summary [open $reports/5_global_route_summary.txt w]
puts $summary [format "%-40s %.1f" "flow mode, worst setup slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-40s %.1f" "flow mode, total negative slack (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-40s %.1f" "flow mode, worst hold slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -fields {slew cap fanout} -digits 1 > $reports/5_global_route_setup.rpt
