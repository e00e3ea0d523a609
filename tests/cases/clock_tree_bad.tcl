# ===========================================================================
# clock_tree_bad.tcl : clock tree with a slow branch to the trie root
# ===========================================================================
# openroad -no_init -exit tests/cases/clock_tree_bad.tcl
# openroad -python -exit scripts/check_clock_tree.py build/checks/cases/clock_tree_bad/4_cts.odb --only insertion
# The check must fail on the insertion delay, with the root's clock pin
# among the worst sinks. CTS_ODB names another database.

set source build/flow/4_cts.odb
if {[info exists ::env(CTS_ODB)]} {
  set source $::env(CTS_ODB)
}
set target build/checks/cases/clock_tree_bad
file mkdir $target

read_db $source
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set root {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set root $inst
  }
}
set clock_pin [$root findITerm clk]
lassign [$clock_pin getAvgXY] found x y

# Twelve small buffers in series ahead of the root's clock pin
set net [$clock_pin getNet]
$clock_pin disconnect
for {set stage 0} {$stage < 12} {incr stage} {
  set inst [odb::dbInst_create $block $buffer clock_bad_delay_$stage]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block clock_bad_net_$stage]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net

write_db $target/4_cts.odb
