# ===========================================================================
# eco_repair.tcl : hold, slew and load repair of the routed design
# ===========================================================================

source flow/load.tcl
source flow/eco_common.tcl
set step_start [clock seconds]

define_corners ss ff
read_libraries SS ss
read_libraries FF ff
set ::clock_tree_built 1
load_design $build_dir/5_route.odb

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M5-M7
end_step load

# ---------------------------------------------------------------------------
# Timing on extracted parasitics
# ---------------------------------------------------------------------------
read_parasitics $build_dir/5_3_repair_before.spef
set before [timing_figures 5_3_repair_before]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes ff \
  -fields {slew cap fanout} -digits 1 > $reports/5_3_repair_before_hold.rpt
end_step extract_before

# ---------------------------------------------------------------------------
# Repairs
# ---------------------------------------------------------------------------
proc cell_places {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $result
}
set places_before [cell_places]

global_route -start_incremental

# Slew and load are repaired on the extracted wires, which read longer than
# the placement estimate by which the tree stage repaired them. Hold is
# repaired with scan_en and test_mode free, so that shift paths are
# repaired too.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10
end_step repair

# Only new and resized cells move in legalization: the others are locked
# around it and get their status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} continue
  lassign [dict get $places_before $name] master x y status
  if {[[$inst getMaster] getName] eq $master && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message] || [catch {check_macros} message]} {
  write_db $build_dir/5_3_repair_failed.odb
  error $message
}

# Every net on a new, resized or moved cell is routed again.
set added 0
set changed 0
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name]} {
    lassign [dict get $places_before $name] master x y status
    lassign [$inst getLocation] new_x new_y
    if {[[$inst getMaster] getName] eq $master && $new_x == $x && $new_y == $y} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
set wires_removed 0
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires_removed
  }
}
puts [format "eco_repair.tcl: %d cells added, %d resized or moved, %d nets to route again" \
  $added $changed [dict size $rerouted]]
global_connect
global_route -end_incremental
end_step legalize

# ---------------------------------------------------------------------------
# Detailed route of the changed nets
# ---------------------------------------------------------------------------
detailed_route \
  -output_drc $reports/5_3_repair_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1
check_antennas -report_file $reports/5_3_repair_antennas.rpt
end_step detailed_route

set drc_count [detailed_route_num_drvs]
if {$drc_count > 0} {
  write_db $build_dir/5_3_repair_failed.odb
  error "eco_repair.tcl: $drc_count routing violations are left"
}
write_db $build_dir/5_3_repair.odb
end_step write

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
read_parasitics $build_dir/5_3_repair_after.spef
set after [timing_figures 5_3_repair_after]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes ff \
  -fields {slew cap fanout} -digits 1 > $reports/5_3_repair_hold.rpt
set ::SIGNOFF_MODE func
read_constraints
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -fields {slew cap fanout} -digits 1 > $reports/5_3_repair_setup.rpt
end_step extract_after

write_summary $reports/5_3_repair_summary.txt "extracted parasitics, flow mode" $before $after [list \
  [list "cells added" "%10d" $added] \
  [list "cells resized or moved" "%10d" $changed] \
  [list "nets routed again" "%10d" [dict size $rerouted]] \
  [list "routing violations left" "%10d" $drc_count]]
