# ===========================================================================
# cts_repair.tcl : timing repair after the clock tree
# ===========================================================================

source flow/load.tcl

define_corners ss ff
read_libraries SS ss
read_libraries FF ff
load_design $build_dir/4_3_stitch.odb

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------
# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_skew > $reports/4_cts_skew.rpt
report_clock_latency > $reports/4_cts_latency.rpt

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
repair_design -slew_margin 20 -cap_margin 20

# Setup is repaired in functional mode, as sign-off times it. The flow
# mode also times the reset bypass of scan at 909 ps, which sign-off never
# does. Setup repair covers half of the violating endpoints here, and the
# ECO stage takes the last paths.
set ::SIGNOFF_MODE func
read_constraints
repair_timing -setup -skip_last_gasp -max_passes 4 -repair_tns 50

# Hold is repaired with scan_en and test_mode free again, so that shift
# paths are repaired too. Run 9 repaired to +10 ps here and missed by up to
# 35.8 ps at FF after routing, on 9 endpoints; the ECO stage repairs those
# on extracted parasitics. A 30 ps margin here found 21,925 endpoints on
# run 10, nearly every scan link, so a 15 ps margin is kept.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 15

# Setup and hold repair resize cells and add buffers, which left 210 pins
# over the slew limit on placement parasitics in run 12. Slew and load are
# repaired once more with the same margin. A repair on a wire model with
# 1.5 times the platform's resistance took 70 ps of setup here and crowded
# global routing (run 13 trial), so the platform's model is kept.
repair_design -slew_margin 20 -cap_margin 20

detailed_placement
if {[catch {check_placement -verbose} message] || [catch {check_macros} message]} {
  write_db $build_dir/4_cts_failed.odb
  error $message
}
global_connect

write_db $build_dir/4_cts.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set summary [open $reports/4_cts_summary.txt w]
puts $summary [format "%-40s %.1f" "flow mode, worst setup slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-40s %.1f" "flow mode, total negative slack (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-40s %.1f" "flow mode, worst hold slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes ff \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.rpt
