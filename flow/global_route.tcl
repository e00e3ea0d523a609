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
# The macros obstruct M1 to M4, so M6 is the only horizontal layer over
# them. Run 16's first route left 297 overflowed edges, 252 of them on M6,
# all around and over the payload FIFO macro g_fifo[1] in the middle of the
# south edge (x 100 to 120 um, y 0 to 40 um), where the crossbar's byte
# candidates cross east to west. M6 keeps its full capacity (28 to 32% used
# over the die in runs 15 and 16).
set_global_routing_layer_adjustment M6 0.0

# Run 9 stopped after 5 congestion rounds with 85 overflowed edges, and
# run 21, with the trunk rule on 523 nets, left 7 edges in two gcells by
# the south macro row after 20 rounds. The rounds go on to 50, and the
# stage fails if any overflow is left. The overflow is read from the
# router's final congestion table.
proc overflow_of {output} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $output -> count]} {
    error "global_route.tcl: no congestion table in the router's output"
  }
  return $count
}

utl::teeStringBegin
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports/5_global_route_congestion.rpt
set overflow_first [overflow_of [utl::teeStringEnd]]

# ---------------------------------------------------------------------------
# Slew, load and setup repair on global-route parasitics
# ---------------------------------------------------------------------------
# Routed nets go round the SRAM macros, which obstruct M1 to M4, and run 12
# left 2,042 pins over the slew limit on global-route parasitics against
# 210 on placement parasitics. Slew and load are repaired here on the
# routed wires, then setup in func mode, as sign-off times it: on run 12's
# database this took the pins over to 844 and setup TNS from -23.5 to
# -3.4 ns, where slew repair alone had cost 170 ps of setup in repeaters.
# Repair inside the router's incremental mode stopped with GRT-0183 on a
# root net with its non-default rule, so the design is legalized and then
# routed again from the start.
set slew_first [sta::max_slew_violation_count]
set setup_first 0
set tns_first 0
set overflow_second $overflow_first
if {$overflow_first == 0} {
  set ::SIGNOFF_MODE func
  read_constraints
  estimate_parasitics -global_routing
  set slew_first [sta::max_slew_violation_count]
  set setup_first [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns_first [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -skip_last_gasp -max_passes 4 -repair_tns 50
  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    write_db $build_dir/5_1_grt_failed.odb
    error $message
  }
  utl::teeStringBegin
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/5_global_route_second_congestion.rpt
  set overflow_second [overflow_of [utl::teeStringEnd]]

  # Hold below is repaired in the flow mode. A second read_sdc adds to the
  # constraints and removes none, so the func read's case analysis on the
  # test inputs is cleared by hand.
  unset ::SIGNOFF_MODE
  read_constraints
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# ---------------------------------------------------------------------------
# Hold repair on global-route parasitics
# ---------------------------------------------------------------------------
# Routing the leaf nets takes hold from +14.7 ps after the tree to about
# -21 ps (run 11), so hold is repaired again here, with the test inputs free
# as in the flow mode. The buffers are legalized and their nets routed in
# the router's incremental mode.
set overflow $overflow_second
set slew_second 0
set setup_second 0
set slew_repaired 0
set setup_repaired 0
set slew_third 0
set slew_third_setup 0
set setup_third 0
set slew_flow_before 0
set slew_flow 0
set hold_before 0
set hold_buffers 0
if {$overflow_second == 0} {
  # The second route moves nets again: on run 13, 797 pins were over the
  # slew limit on its parasitics after the repair on the first (1,505
  # before), and 931 at sign-off. Slew and load are repaired once more on
  # the second route's wires, then setup in func mode, and the new cells
  # are routed in the router's incremental mode with the hold buffers.
  set ::SIGNOFF_MODE func
  read_constraints
  estimate_parasitics -global_routing
  set slew_second [sta::max_slew_violation_count]
  set setup_second [sta::time_sta_ui [sta::worst_slack_cmd max]]
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -skip_last_gasp -max_passes 2 -repair_tns 20
  set slew_repaired [sta::max_slew_violation_count]
  set setup_repaired [sta::time_sta_ui [sta::worst_slack_cmd max]]

  # One more round of the same two repairs. On run 14's final global-route
  # database, repair_design alone took the slew violators from 238 to 87
  # (81 of those left are clock pins, which it does not take, two are the
  # clock ports and four are clock gate scan enables) at a cost of 30 ps of
  # setup, and the setup repair after it took setup from -62.4 to -42.0 ps
  # with 119 violators left, 38 of them on data pins; hold stayed at
  # +10.1 ps. A slew margin of 25% instead of 10% left the same 87 and
  # cost 62 ps of setup, so the margin stays at 10%.
  repair_design -slew_margin 10 -cap_margin 10
  set slew_third [sta::max_slew_violation_count]
  repair_timing -setup -skip_last_gasp -max_passes 2 -repair_tns 20
  set slew_third_setup [sta::max_slew_violation_count]
  set setup_third [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset ::SIGNOFF_MODE
  read_constraints
  unset_case_analysis [get_ports {scan_en test_mode}]

  # The repairs above run in func mode, where scan_en is held at 0, so the
  # scan enable nets are constant and their slew is not checked. Sign-off
  # checks slew in both modes: on run 16, 73 of the 264 pins over the
  # limit at SS were scan enable pins of the ingress held-beat registers.
  # Slew and load are repaired once more with the test inputs free.
  estimate_parasitics -global_routing
  set slew_flow_before [sta::max_slew_violation_count]
  repair_design -slew_margin 10 -cap_margin 10
  set slew_flow [sta::max_slew_violation_count]

  estimate_parasitics -global_routing
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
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
puts $summary [format "%-40s %d" "func mode, slew violations, first route" $slew_first]
puts $summary [format "%-40s %.1f" "func mode, setup, first route (ps)" $setup_first]
puts $summary [format "%-40s %.1f" "func mode, TNS, first route (ps)" $tns_first]
puts $summary [format "%-40s %d" "overflowed edges, second route" $overflow_second]
puts $summary [format "%-40s %d" "func mode, slew violations, second route" $slew_second]
puts $summary [format "%-40s %.1f" "func mode, setup, second route (ps)" $setup_second]
puts $summary [format "%-40s %d" "func mode, slew violations, repaired" $slew_repaired]
puts $summary [format "%-40s %.1f" "func mode, setup, repaired (ps)" $setup_repaired]
puts $summary [format "%-40s %d" "func mode, slew violations, third slew" $slew_third]
puts $summary [format "%-40s %d" "func mode, slew violations, third setup" $slew_third_setup]
puts $summary [format "%-40s %.1f" "func mode, setup, third repair (ps)" $setup_third]
puts $summary [format "%-40s %d" "flow mode, slew violations, before" $slew_flow_before]
puts $summary [format "%-40s %d" "flow mode, slew violations, repaired" $slew_flow]
puts $summary [format "%-40s %d" "overflowed edges" $overflow]
puts $summary [format "%-40s %.1f" "flow mode, hold before repair (ps)" $hold_before]
puts $summary [format "%-40s %d" "hold buffers added" $hold_buffers]
puts $summary [format "%-40s %d" "slew violations" [sta::max_slew_violation_count]]
puts $summary [format "%-40s %d" "capacitance violations" [sta::max_capacitance_violation_count]]
puts $summary [format "%-40s %.1f" "flow mode, worst setup slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-40s %.1f" "flow mode, total negative slack (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-40s %.1f" "flow mode, worst hold slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -fields {slew cap fanout} -digits 1 > $reports/5_global_route_setup.rpt
set ::SIGNOFF_MODE func
read_constraints
puts $summary [format "%-40s %d" "func mode, slew violations" [sta::max_slew_violation_count]]
puts $summary [format "%-40s %.1f" "func mode, worst setup slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-40s %.1f" "func mode, total negative slack (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -fields {slew cap fanout} -digits 1 > $reports/5_global_route_func_setup.rpt
unset ::SIGNOFF_MODE
read_constraints
if {$overflow > 0} {
  error "global_route.tcl: $overflow overflowed edges are left"
}
