# ===========================================================================
# port_buffers.tcl : a buffer at every switching port
# ===========================================================================

source flow/load.tcl

read_libraries SS
load_design $build_dir/3_place.odb

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan-out ties
# ---------------------------------------------------------------------------
# The RTL ties scan_out low until the chains are stitched. The ties come off
# here, so that the ports get their buffers with the chains.
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  $bterm disconnect
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
}

# ---------------------------------------------------------------------------
# Buffers and repair
# ---------------------------------------------------------------------------
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
buffer_ports -inputs -outputs

set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement
repair_design

detailed_placement
if {[catch {check_placement -verbose} message]} {
  write_db $build_dir/4_1_ports_failed.odb
  error $message
}
global_connect

write_db $build_dir/4_1_ports.odb
