# ===========================================================================
# global_route.tcl : global route and repair on its parasitics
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

# At 30 rounds the overflow is read and left to the detailed router; run 8
# was still in its congestion rounds after 16 of 100, at a minute each.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/5_global_route_congestion.rpt

write_db $build_dir/5_1_grt.odb

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -max_passes 2 -repair_tns 10
repair_timing -hold -hold_margin 10
detailed_placement
if {[catch {check_placement -verbose} message]} {
  write_db $build_dir/5_2_repair_failed.odb
  error $message
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_global_route_congestion_repaired.rpt
global_connect

write_db $build_dir/5_2_repaired.odb

estimate_parasitics -global_routing
set summary [open $reports/5_global_route_summary.txt w]
puts $summary [format "%-40s %.1f" "flow mode, worst setup slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-40s %.1f" "flow mode, total negative slack (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-40s %.1f" "flow mode, worst hold slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -fields {slew cap fanout} -digits 1 > $reports/5_global_route_setup.rpt
