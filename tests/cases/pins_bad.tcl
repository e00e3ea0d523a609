# ===========================================================================
# pins_bad.tcl : final slice with two ports off their edges
# ===========================================================================
# openroad -no_init -exit tests/cases/pins_bad.tcl
# openroad -python -exit scripts/check_layout.py build/checks/cases/pins_bad
# The check must fail on the pin sides and on a port outside the die.
# FINAL_ODB names another database.

set source build/flow
set final [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$source/results/final.odb"}]
set target build/checks/cases/pins_bad
file mkdir $target/results
file copy -force $source/2_floorplan.odb $target/2_floorplan.odb

read_db $final
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Ingress valid moved to the east edge at the same height
set pin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y_low [$box yMin]
set y_high [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y_low [$die xMax] $y_high

# Scan enable lowered 1 um below the die
set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x_low [$box xMin]
set x_high [$box xMax]
set y_low [expr {[$box yMin] - $dbu}]
set y_high [expr {[$box yMax] - $dbu}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x_low $y_low $x_high $y_high

write_db $target/results/final.odb
