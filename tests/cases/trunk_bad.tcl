# ===========================================================================
# trunk_bad.tcl : routed slice with an M3 detour on the clock root net
# ===========================================================================
# openroad -no_init -exit tests/cases/trunk_bad.tcl
# openroad -python -exit scripts/check_clock_tree.py build/checks/cases/trunk_bad/final.odb --only trunk
# The check must fail on the trunk share. FINAL_ODB names another database,
# CLOCK_PORT another clock root.

set source build/flow/results/final.odb
if {[info exists ::env(FINAL_ODB)]} {
  set source $::env(FINAL_ODB)
}
set port clk
if {[info exists ::env(CLOCK_PORT)]} {
  set port $::env(CLOCK_PORT)
}
set target build/checks/cases/trunk_bad
file mkdir $target

read_db $source
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set root [[$block findBTerm $port] getNet]
set root_wire [$root getWire]
if {$root_wire eq "NULL"} {
  error "trunk_bad.tcl: the $port root net is not routed"
}

# Twenty runs across the core on M3, which puts the trunk share under 98%
# for any trunk shorter than 265 mm.
set detour_length [expr {20 * [$core dx]}]

set detour [odb::dbNet_create $block trunk_bad_detour]
set detour_wire [odb::dbWire_create $detour]
set encoder [odb::dbWireEncoder]
$encoder begin $detour_wire
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
set y [expr {[$core yMin] + $dbu}]
set x [$core xMin]
$encoder addPoint $x $y
set run 0
while {$run < $detour_length} {
  set x [expr {$x == [$core xMin] ? [$core xMax] : [$core xMin]}]
  $encoder addPoint $x $y
  incr run [$core dx]
}
$encoder end
$root_wire append $detour_wire
odb::dbNet_destroy $detour
puts "trunk_bad: [expr {$run / double($dbu)}] um of M3 added to $port"

write_db $target/final.odb
