# ===========================================================================
# scan_stitch.tcl : scan chains stitched by clock leaf and placement
# ===========================================================================

source flow/load.tcl

read_libraries SS
load_design $build_dir/4_2_tree.odb

set block [ord::get_db_block]

set clk_chains 7
set chain_count [expr {$clk_chains + 1}]
set port_buffer BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Scan flops by clock domain and clock leaf
# ---------------------------------------------------------------------------
# The clock pin is traced back through clock buffers and gates to its port.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set iterm [$inst findITerm A]
    } else {
      error "scan_stitch.tcl: clock of [[$iterm getInst] getName] passes $master"
    }
  }
  return ""
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "scan_stitch.tcl: scan flop [$inst getName] has no clock from clk or pclk"
  }
  dict lappend flops $root $inst
}

# ---------------------------------------------------------------------------
# Synchronizer pairs
# ---------------------------------------------------------------------------
# The second stage follows its first stage in the chain, so that the first
# stage's output feeds nothing but its own second stage and never a chain end.
# Placement may have put buffers or inverters between the two.
proc follower_of {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "D"} {
          return $load
        }
        if {([string match INV* $master] || [string match BUF* $master]) && $pin eq "A"} {
          lappend next_nets [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  error "scan_stitch.tcl: no second stage found after [$inst getName]"
}

set second_stage {}
set held_back {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![regexp {_sync\.stage1} [$inst getName]]} continue
  set second [follower_of $inst]
  dict set second_stage [$inst getName] $second
  lappend held_back [$second getName]
}
puts "scan_stitch: [dict size $second_stage] synchronizer pairs kept together"

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# Each chain takes a vertical stripe of the core. Flops on one clock leaf
# follow each other, so that most shift paths see no clock skew and need no
# hold buffer. The leaves climb the stripe's west half and come back down its
# east half, so both ends lie near the south edge and its scan ports.
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc by_location {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  if {$ay != $by} {
    return [expr {$ay < $by ? -1 : 1}]
  }
  return [expr {$ax - $bx}]
}

proc order_stripe {insts} {
  set leaves {}
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set xs {}
  dict for {leaf members} $leaves {
    lappend xs [lindex [centre $members] 0]
  }
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set up {}
  set down {}
  dict for {leaf members} $leaves {
    lassign [centre $members] x y
    if {$x < $middle} {
      lappend up [list $y $members]
    } else {
      lappend down [list $y $members]
    }
  }
  set order {}
  foreach entry [concat [lsort -real -increasing -index 0 $up] [lsort -real -decreasing -index 0 $down]] {
    lappend order {*}[lsort -command by_location [lindex $entry 1]]
  }
  return $order
}

# Flops behind the late and early clock buffers of cts.tcl are clocked away
# from the mean on purpose. At a chain end they would be port registers
# (run 17: coarse_stage[13] headed chain 4 and gave 57.9 ps of port skew at
# SS against 45.45 ps), so the first flop of each chain is taken from the
# others.
proc skewed_flop {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[string match clknet_late_* [$net getName]] || [string match clknet_early_* [$net getName]]}]
}

proc balanced_head {order} {
  global held_back
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {![skewed_flop $inst] && [$inst getName] ni $held_back} {
      return [concat [list $inst] [lreplace $order $index $index]]
    }
  }
  error "scan_stitch.tcl: no flop of a chain can head it"
}

proc insert_second_stages {order} {
  global second_stage held_back
  set result {}
  foreach inst $order {
    if {[$inst getName] in $held_back} continue
    lappend result $inst
    if {[dict exists $second_stage [$inst getName]]} {
      lappend result [dict get $second_stage [$inst getName]]
    }
  }
  return $result
}

# Each chain ends on the clk flop nearest its scan_out pin, taken from all
# clk flops before the stripes are cut, so that the last path to the port
# is short (run 9 missed the functional budget of scan_out[0] by 141.7 ps,
# and a flop chosen within the chain's own stripe still lay 200 um away in
# run 10's first attempt). Synchronizer stages and skewed flops are never
# chosen.
proc nearest_flop {flops port_name} {
  global block second_stage held_back
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 1e18
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index]
    set name [$inst getName]
    if {[dict exists $second_stage $name] || $name in $held_back} continue
    if {[skewed_flop $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "scan_stitch.tcl: no flop can end the chain at $port_name"
  }
  return $best
}

set chains {}
set clk_pool [dict get $flops clk]
set clk_ends {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set index [nearest_flop $clk_pool "scan_out\[$chain\]"]
  lappend clk_ends [lindex $clk_pool $index]
  set clk_pool [lreplace $clk_pool $index $index]
}
set pclk_pool [dict get $flops pclk]
set index [nearest_flop $pclk_pool "scan_out\[$clk_chains\]"]
set pclk_end [lindex $pclk_pool $index]
set pclk_pool [lreplace $pclk_pool $index $index]

set clk_flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $clk_pool]
set per_chain [expr {([llength $clk_flops] + $clk_chains - 1) / $clk_chains}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set stripe [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains [concat [insert_second_stages [balanced_head [order_stripe $stripe]]] [list [lindex $clk_ends $chain]]]
}
lappend chains [concat [insert_second_stages [order_stripe $pclk_pool]] [list $pclk_end]]

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# Each scan port gets its own buffer beside the pin.
proc port_buffer_for {bterm name} {
  global block port_buffer
  set master [[ord::get_db] findMaster $port_buffer]
  set inst [odb::dbInst_create $block $master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  if {[llength $members] < 2} {
    error "scan_stitch.tcl: chain $chain has [llength $members] flops"
  }

  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch.tcl: no scan ports for chain $chain"
  }
  if {[$out_port getNet] ne "NULL" && [llength [[$out_port getNet] getITerms]] > 0} {
    error "scan_stitch.tcl: scan_out\[$chain\] is already driven"
  }

  # scan_in -> buffer -> first flop
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set in_buffer [port_buffer_for $in_port "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous

  foreach inst $members {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # last flop -> buffer -> scan_out
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_port connect $out_net
  }
  set out_buffer [port_buffer_for $out_port "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  puts [format "scan_stitch: chain %d  %-5s %5d flops  first %s  last %s" $chain \
    [expr {$chain < $clk_chains ? "clk" : "pclk"}] [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Every scan flop is on exactly one chain.
set stitched 0
foreach members $chains {
  incr stitched [llength $members]
}
set total [expr {[llength [dict get $flops clk]] + [llength [dict get $flops pclk]]}]
if {$stitched != $total} {
  error "scan_stitch.tcl: $stitched flops stitched of $total"
}

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
detailed_placement
if {[catch {check_placement -verbose} message]} {
  write_db $build_dir/4_3_stitch_failed.odb
  error $message
}
global_connect

write_db $build_dir/4_3_stitch.odb
