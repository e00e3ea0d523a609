# ===========================================================================
# utilization_bad.tcl : floorplan with every scan flop at x4 size
# ===========================================================================
# openroad -no_init -exit tests/cases/utilization_bad.tcl
# openroad -python -exit scripts/check_layout.py build/checks/cases/utilization_bad
# The check must fail on the starting utilization. FINAL_ODB names another
# final database.

set source build/flow
set final [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$source/results/final.odb"}]
set target build/checks/cases/utilization_bad
file mkdir $target/results
file copy -force $final $target/results/final.odb

read_db $source/2_floorplan.odb
set block [ord::get_db_block]

# SDFHx4 is 0.32 um wider than SDFHx1, which adds about 4 points.
set wide [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L" && [$inst swapMaster $wide]} {
    incr swapped
  }
}
puts "utilization_bad: $swapped flops swapped to SDFHx4"

write_db $target/2_floorplan.odb
