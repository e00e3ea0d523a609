# ===========================================================================
# floorplan_bad.tcl : placed slice with two floorplan faults
# ===========================================================================
# openroad -no_init -exit tests/cases/floorplan_bad.tcl
# openroad -python -exit scripts/check_floorplan.py build/cases/floorplan_bad
# The check must fail on the root orientation and the macro edge rule.

set source build/flow
set target build/cases/floorplan_bad
file mkdir $target
file copy -force $source/2_floorplan.odb $target/2_floorplan.odb

read_db $source/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root turned on its side, pins to the north
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R270
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# One header window slice lifted 6 um off the south edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + round(6.0 * $dbu)}]
    $inst setPlacementStatus FIRM
    break
  }
}

write_db $target/3_place.odb
