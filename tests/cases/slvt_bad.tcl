# ===========================================================================
# slvt_bad.tcl : final slice with 40% of its cells swapped to SLVT
# ===========================================================================
# openroad -no_init -exit tests/cases/slvt_bad.tcl
# openroad -python -exit scripts/check_layout.py build/checks/cases/slvt_bad
# The check must fail on the SLVT share. FINAL_ODB names another database.

set source build/flow
set final [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$source/results/final.odb"}]
set target build/checks/cases/slvt_bad
file mkdir $target/results
file copy -force $source/2_floorplan.odb $target/2_floorplan.odb

read_db $final
set db [ord::get_db]
set block [ord::get_db_block]

# Two in five LVT and RVT cells go to SLVT
set cells 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavor]} continue
  if {[incr cells] % 5 >= 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_bad: $swapped cells swapped to SLVT"

write_db $target/results/final.odb
