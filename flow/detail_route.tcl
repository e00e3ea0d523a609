# ===========================================================================
# detail_route.tcl : detailed routing
# ===========================================================================

source flow/load.tcl

read_libraries SS
load_design $build_dir/5_1_grt.odb

set reports $build_dir/reports

if {![grt::have_routes]} {
  error "detail_route.tcl: the database holds no global route"
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# Rounds stop at 20, so that a congested route ends and its markers can be
# read. The later rounds only chase the last few markers.
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1

check_antennas -report_file $reports/5_route_antennas.rpt

write_db $build_dir/5_route.odb
