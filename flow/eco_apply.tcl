# ===========================================================================
# eco_apply.tcl : Vt swaps of the ECO stage on the routed database
# ===========================================================================

source flow/load.tcl

read_db [require_file $build_dir/5_route.odb]
set db    [ord::get_db]
set block [ord::get_db_block]

set swaps 0
set swap_file [open [require_file $build_dir/5_3_eco_swaps.txt] r]
while {[gets $swap_file line] >= 0} {
  if {[llength $line] != 2} {
    error "eco_apply.tcl: unreadable line '$line'"
  }
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply.tcl: no instance $name or no master $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "eco_apply.tcl: $name cannot take $master_name"
  }
  incr swaps
}
close $swap_file
puts "eco_apply.tcl: $swaps cells swapped"

write_db $build_dir/5_3_eco.odb
