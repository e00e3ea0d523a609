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

# Run 9 stopped after 5 congestion rounds with 85 overflowed edges; the
# rounds now go on to 20, and the stage fails if any overflow is left.
# The overflow is read from the router's final congestion table.
proc overflow_of {output} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $output -> count]} {
    error "global_route.tcl: no congestion table in the router's output"
  }
  return $count
}

utl::teeStringBegin
global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $reports/5_global_route_congestion.rpt
set overflow_first [overflow_of [utl::teeStringEnd]]

# No electrical repair is made on global-route parasitics: on run 9's
# database, repair_design there had not finished its first iteration after
# 12 minutes, inside the router's incremental mode or outside it. Slew and
# capacitance are repaired with a margin after the tree and again in the
# ECO stage on extracted parasitics.

# ---------------------------------------------------------------------------
# Hold repair on global-route parasitics
# ---------------------------------------------------------------------------
# Routing the leaf nets takes hold from +14.7 ps after the tree to about
# -21 ps (run 11), so hold is repaired again here, with the test inputs free
# as in the flow mode. The buffers are legalized and their nets routed in
# the router's incremental mode.
set overflow $overflow_first
estimate_parasitics -global_routing
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_buffers 0
if {$overflow_first == 0} {
  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin 10
  set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]

  global_route -start_incremental
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -verbose \
    -congestion_report_file $reports/5_global_route_incremental_congestion.rpt
  set overflow [overflow_of [utl::teeStringEnd]]
  if {[catch {check_placement -verbose} message]} {
    write_db $build_dir/5_1_grt_failed.odb
    error $message
  }
}

if {$overflow > 0} {
  write_db $build_dir/5_1_grt_failed.odb
} else {
  write_db $build_dir/5_1_grt.odb
}

estimate_parasitics -global_routing
set summary [open $reports/5_global_route_summary.txt w]
puts $summary [format "%-40s %d" "overflowed edges, first route" $overflow_first]
puts $summary [format "%-40s %d" "overflowed edges" $overflow]
puts $summary [format "%-40s %.1f" "flow mode, hold before repair (ps)" $hold_before]
puts $summary [format "%-40s %d" "hold buffers added" $hold_buffers]
puts $summary [format "%-40s %d" "slew violations" [sta::max_slew_violation_count]]
puts $summary [format "%-40s %d" "capacitance violations" [sta::max_capacitance_violation_count]]
puts $summary [format "%-40s %.1f" "flow mode, worst setup slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-40s %.1f" "flow mode, total negative slack (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-40s %.1f" "flow mode, worst hold slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -fields {slew cap fanout} -digits 1 > $reports/5_global_route_setup.rpt
if {$overflow > 0} {
  error "global_route.tcl: $overflow overflowed edges are left"
}
