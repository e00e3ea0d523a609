# ===========================================================================
# cts.tcl : clock gates, clock trees and SRAM clock hookup
# ===========================================================================

source flow/load.tcl

define_corners ss ff
read_libraries SS ss
read_libraries FF ff
load_design $build_dir/4_1_ports.odb

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ---------------------------------------------------------------------------
# Wire model
# ---------------------------------------------------------------------------
# The platform's clock wire is 51 ohm/um, about M2. The trunk is routed on
# M5 to M7, so the tree is built with M5's resistance.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ---------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well before
# the registers. Their clock pins are taken off here and hung on the
# register tree's leaves afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" &&
        [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getName] ne "clk"} {
      error "cts.tcl: [$inst getName] is clocked by [$net getName], not clk"
    }
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins held off the tree builder"

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
source flow/clock_gates.tcl
clone_clock_gates
detailed_placement

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# Only the two root nets get a tree. Each clock gate is then one sink, and
# its clone's own few registers hang on it unbuffered. SLVT buffers keep the
# aged insertion near 280 ps and the clock slew under 45 ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis \
  -clk_nets {clk pclk} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr root_only \
  -repair_clock_nets

# ---------------------------------------------------------------------------
# Tree nets across a macro
# ---------------------------------------------------------------------------
# The tree builder clusters sinks without regard to the macros, which
# obstruct M1 to M4. On run 12 one leaf buffer drove a gate clone on one
# side of a payload FIFO macro and three on the other; its net went round
# the macro on M5 and M6, with 148 ps of slew at SS at the clone. The sinks
# of such a net on the side away from its buffer get a buffer of the same
# cell at their centre, fed from the first buffer's input.
#
# The same holds one level up. On run 15 the buffer clkbuf_5_5_0_clk stood
# at (105.9, 19.7) um, west of the payload FIFO macro g_fifo[1], and drove
# one leaf buffer beside it and six on the macro's east side (x 121 to
# 136 um); its net took 163.4 um of wire, and the leaves behind it had the
# worst clock slews and the worst port skew of the run (55.2 ps at
# u_builder.previous_high[73]). The leaf nets are split first, and then
# the nets of tree buffers, whose sinks then include the buffers added for
# the leaves. A net driven from a clock port is left as built.
set gate_macro_boxes [macro_boxes]
set dbu_cts [$block getDbUnitsPerMicron]
set macro_splits 0
set driver_moves 0

proc split_at_macro {inst level} {
  global block dbu_cts macro_splits driver_moves
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return none
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
    return none
  }
  set sinks {}
  set xs {}
  set ys {}
  set upper 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst || [$iterm getIoType] ne "INPUT"} continue
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set upper 1
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks $iterm
    lappend xs $x
    lappend ys $y
  }
  # The last level of each tree has registers, gates and balancing loads
  # as sinks, not tree buffers.
  if {($level eq "leaf") == $upper || [llength $sinks] < 2} {
    return none
  }
  set split [macro_split $sinks $xs $ys]
  lassign [$inst getLocation] x y
  if {[llength $split] == 0} {
    # A tree buffer whose loads all lie across a macro from it moves to
    # their centre, so that the wire round the macro is its input net,
    # with one load, and not its output net (run 16: clkbuf_5_5_0_clk at
    # (105.9, 17.6) um, west of g_fifo[1], with all seven of its loads
    # east of it over 146.3 um of net, and the worst port register skew,
    # 81.3 ps against 45.45 ps). A move of every tree buffer to its
    # loads' centre was tried on run 17 and dropped, since each moved
    # buffer put a long branch on its parent's net.
    if {!$upper} {
      return none
    }
    set split [macro_split [concat $sinks $inst] [concat $xs $x] [concat $ys $y]]
    if {[llength $split] == 0} {
      return none
    }
    lassign $split axis coordinate
    set driver_side [expr {[set $axis] < $coordinate}]
    foreach sx $xs sy $ys {
      set point [expr {$axis eq "x" ? $sx : $sy}]
      if {($point < $coordinate) == $driver_side} {
        return none
      }
    }
    set cx [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    puts [format "cts: %-24s moved across a macro to the centre of its %d loads (%.1f um)" \
      [$inst getName] [llength $sinks] [expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu_cts)}]]
    incr driver_moves
    return moved
  }
  lassign $split axis coordinate
  set driver_side [expr {[set $axis] < $coordinate}]
  set far {}
  set far_x 0
  set far_y 0
  foreach iterm $sinks x $xs y $ys {
    if {([set $axis] < $coordinate) != $driver_side} {
      lappend far $iterm
      incr far_x $x
      incr far_y $y
    }
  }
  if {[llength $far] == 0} {
    return none
  }
  set buffer [odb::dbInst_create $block [$inst getMaster] "clkbuf_macro_$macro_splits"]
  set net [odb::dbNet_create $block "clknet_macro_$macro_splits"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$far_x / [llength $far]}] [expr {$far_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %-24s %d of %d sinks across a macro moved to %s (%s level)" \
    [$inst getName] [llength $far] [llength $sinks] [$buffer getName] $level]
  incr macro_splits
  return split
}

# A leaf net is split again while its remaining sinks still span a macro
# (run 17: clknet_leaf_231_clk_regs was split at g_fifo[1] and kept six
# walk position copies across g_window[1], 121.4 um of wire and 132.6 ps of
# clock slew at TT). Repeating the split at every level was tried on run
# 17 and dropped: 104 splits, each a load on the net above.
foreach level {leaf upper} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set status [split_at_macro $inst $level]
    for {set pass 0} {$level eq "leaf" && $status eq "split" && $pass < 4} {incr pass} {
      set status [split_at_macro $inst $level]
    }
  }
}

# The buffers added above are not visited by the loops above, and their own
# nets may still span a macro: on run 18 clkbuf_macro_43 stood at
# (151.4, 23.4) um, east of g_window[2], and drove leaf buffers from x 128.6
# to 165.3 um on both sides of it; its net took 110.2 um of wire, the four
# leaf buffers west of the macro had the run's worst clock slews (119 to
# 122 ps at SS) and their walk position copies the worst insertion delay
# (350.4 ps). The added buffers are split in turn, until none is left to
# split or after three rounds.
for {set round 0} {$round < 3} {incr round} {
  set added_splits 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} continue
    foreach level {leaf upper} {
      if {[split_at_macro $inst $level] ne "none"} {
        incr added_splits
      }
    }
  }
  puts "cts: round $round, $added_splits nets of added buffers split or moved"
  if {$added_splits == 0} break
}
puts "cts: $macro_splits tree nets split at a macro, $driver_moves tree buffers moved across a macro"

# ---------------------------------------------------------------------------
# Tree nets with many buffer loads
# ---------------------------------------------------------------------------
# On run 15 the nets of the tree's last branching level drove up to 17 leaf
# buffers over up to 116 um (clknet_5_7_0_clk_regs: 224.5 um routed,
# 84.0 fF, 72.7 ps of slew at its driver at SS); 64 of the 247 pins over
# the 70 ps slew limit at SS were inputs of tree buffers on such nets.
# Placement parasitics read them under 37 ps. A tree net with more than
# eight buffer loads is cut in two along its longer side, and the half
# away from its driver gets a buffer of the same cell at its centre, fed
# from the driver's input.
set fanout_limit 8
set fanout_splits 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getBTerms]] > 0} continue
  set sinks {}
  set leaf 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst || [$iterm getIoType] ne "INPUT"} continue
    if {![string match clkbuf_* [[$iterm getInst] getName]]} {
      set leaf 1
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
  }
  if {$leaf || [llength $sinks] <= $fanout_limit} continue
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low  [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  # The half whose centre lies further from the driver moves
  set driver_at [lindex [$inst getLocation] $index]
  set low_centre  [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $low  {lindex $sink $index}]]] / [llength $low]}]
  set high_centre [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $high {lindex $sink $index}]]] / [llength $high]}]
  set far [expr {abs($low_centre - $driver_at) > abs($high_centre - $driver_at) ? $low : $high}]
  set buffer [odb::dbInst_create $block [$inst getMaster] "clkbuf_fanout_$fanout_splits"]
  set net [odb::dbNet_create $block "clknet_fanout_$fanout_splits"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  set far_x 0
  set far_y 0
  foreach sink $far {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect $net
    incr far_x $x
    incr far_y $y
  }
  $buffer setLocation [expr {$far_x / [llength $far]}] [expr {$far_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %-24s %d of %d buffer loads moved to %s" \
    [$inst getName] [llength $far] [llength $sinks] [$buffer getName]]
  incr fanout_splits
}
puts "cts: $fanout_splits tree nets split for their buffer loads"

# ---------------------------------------------------------------------------
# Leaf buffers far from their sinks
# ---------------------------------------------------------------------------
# On run 14 the pclk buffer clkbuf_3_1_0_pclk stood at (47.7, 38.6) um and
# drove its 21 sinks, the APB-side registers of u_apb_cdc, at x 26 to 34 um
# and y 2 to 10 um, in the channel between the west macro and the first
# south macro; its net crossed the corner of that macro, with 85.1 ps of
# slew at TT at the registers (limit 45 ps). A last-level buffer whose
# sinks' centre lies more than 15 um from it is moved to that centre, so
# that the long wire is its input net, which carries one load, and not its
# output net. Detailed placement legalizes the move below.
set leaf_moves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set upper 0
  set count 0
  set sx 0
  set sy 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst || [$iterm getIoType] ne "INPUT"} continue
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set upper 1
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
    incr count
  }
  if {$upper || $count == 0} continue
  set cx [expr {$sx / $count}]
  set cy [expr {$sy / $count}]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu_cts)}]
  if {$distance <= 15.0} continue
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  puts [format "cts: %-24s moved %.1f um to the centre of its %d sinks" [$inst getName] $distance $count]
  incr leaf_moves
}
puts "cts: $leaf_moves leaf buffers moved to their sinks"

# ---------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own beside its clock pins, driven from
# the net above the nearest register leaf, so that it is clocked with the
# registers around it. On run 9 the pins hung on register leaves, whose long
# nets broke the 45 ps clock slew limit. The clk tree is followed from its
# port through the tree's buffers, which keeps the pins off the pclk tree.
proc leaf_nets {port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set leaves {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* $master]} {
        # Balancing loads that the tree builder adds drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

set leaves [leaf_nets clk]
if {[llength $leaves] == 0} {
  error "cts.tcl: no leaf clock nets found"
}

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

# SRAMs whose read paths miss while their write paths have time to spare
# take their clock from one tree level higher. On run 18's final database
# at SS, g_window[1]'s clock pins were at 308.0 ps; its read data missed by
# 45.1 ps into the coarse stage (the run's worst path, fourteen repeaters
# from the macro), while its inputs had 174.8 ps of setup slack and
# 85.7 ps of hold slack. g_window[0] (297.8 ps, read +9.1, write +75.6 ps)
# and g_fifo[0] (298.0 ps, read +27.7, write +91.1 ps) stood the same way.
# The other SRAMs met on both sides, with their write side the tighter or
# with both sides over 77 ps.
set early_macros {g_window[0].u_window.u_macro g_window[1].u_window.u_macro g_fifo[0].u_fifo.u_macro}
set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}

set count 0
dict for {name iterms} $macro_pins {
  set macro [$block findInst $name]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  set source [[$best findITerm A] getNet]
  # Instance names in the database escape their brackets
  if {[string map {\\ ""} $name] in $early_macros} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      error "cts.tcl: no tree buffer above the leaf of $name"
    }
    set best $driver
    set source [[$driver findITerm A] getNet]
  }

  # Beside the pins, just outside the macro's 2 um keep-out
  set box [$macro getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - round(3.0 * $dbu)}]
  } else {
    set buffer_x [expr {[$box xMax] + round(2.5 * $dbu)}]
  }
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_sram_$count"]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr count
  puts [format "cts: %-36s on its own leaf buffer, fed from the net of %s" $name [$best getName]]
}

# ---------------------------------------------------------------------------
# Skewed clocks
# ---------------------------------------------------------------------------
# A few groups of flops whose inputs miss setup and whose outputs have time
# to spare are clocked late, from a chain of buffers beside them, and one
# group whose outputs miss is clocked early. Timing repair and hold repair
# come after.
proc masters {names} {
  set result {}
  foreach name $names {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "cts.tcl: no master $name for a skewed clock"
    }
    lappend result $master
  }
  return $result
}

# Flops whose names match a pattern, grouped by their clock net
proc flops_by_net {pattern} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "cts.tcl: flop [$inst getName] has no clock net"
    }
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  if {[dict size $groups] == 0} {
    error "cts.tcl: no flops match $pattern"
  }
  return $groups
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# The flops move from their clock net to a chain of buffers beside them,
# fed from the net named by source, and named PREFIX_N_a, PREFIX_N_b and so on.
set skew_chains 0
set late_chains {}
proc skew_chain {iterms source prefix chain_masters} {
  global skew_chains late_chains late_grow
  set block [ord::get_db_block]
  lassign [centre_of $iterms] x y
  set input $source
  set index 0
  foreach master $chain_masters {
    set suffix [string index "abcdefgh" $index]
    set buffer [odb::dbInst_create $block $master "clkbuf_${prefix}_${skew_chains}_${suffix}"]
    set output [odb::dbNet_create $block "clknet_${prefix}_${skew_chains}_${suffix}"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
    incr index
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $input
  }
  if {$prefix eq "late"} {
    lappend late_chains [list $source "clkbuf_${prefix}_${skew_chains}" $late_grow]
  }
  incr skew_chains
}

# A chain with grow set may be lengthened below, one with it clear only
# shortened.
proc late_clock {pattern chain_masters grow} {
  global late_grow
  set count 0
  set late_grow $grow
  dict for {net_name iterms} [flops_by_net $pattern] {
    skew_chain $iterms [[ord::get_db_block] findNet $net_name] late $chain_masters
    incr count [llength $iterms]
  }
  puts "cts: $count flops of $pattern on a late clock of [llength $chain_masters] buffers"
}

# The net the given number of tree levels above the flops' leaf drives one
# buffer beside them, which skips that number less one of the tree's levels.
proc early_clock {pattern chain_masters levels} {
  set count 0
  dict for {net_name iterms} [flops_by_net $pattern] {
    set net [[ord::get_db_block] findNet $net_name]
    for {set level 0} {$level < $levels} {incr level} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
        error "cts.tcl: the clock of $pattern has no tree buffer $level levels up"
      }
      set net [[$driver findITerm A] getNet]
    }
    skew_chain $iterms $net early $chain_masters
    incr count [llength $iterms]
  }
  puts "cts: $count flops of $pattern on an early clock from $levels levels up"
}

# ---------------------------------------------------------------------------
# Late clock for the crossbar's coarse stage
# ---------------------------------------------------------------------------
# The coarse stage takes bytes from all four header window and all four
# payload FIFO macros, which stand along the whole south edge, so some of
# its inputs cross most of the die. On run 13's final database at SS its
# worst input path missed by 45.3 ps (from g_window[0]'s read data), while
# every path from it had 183.7 ps to spare. Its flops are moved from their
# leaf nets to a chain of buffers, fed from the same leaf net, which clocks
# them later. Run 14 used two buffers (BUFx4, BUFx16f, about 40 ps at SS):
# its worst input path still missed by 83.1 ps (g_window[1]) and its worst
# output path had 118.9 ps to spare, with the coarse stage the worst
# insertion delay at 301.0 ps. A third buffer (one more BUFx4, about 20 ps)
# is added. On run 18 the worst input path still missed by 45.1 ps, and
# the chains may now grow up to the insertion limit (below).
late_clock {u_builder.u_crossbar.coarse_stage*} \
  [masters {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}] 1

# ---------------------------------------------------------------------------
# Walk position copies
# ---------------------------------------------------------------------------
# On run 17's final database at SS the walk position copies of g_walker[0]
# slice 1 missed setup by 92.7 ps (from upper_unit and the ingress launch
# slot), and every path from them had 247.6 ps to spare. Those of
# g_walker[1] slices 1 and 2 passed by 12.4 to 22.9 ps only because their
# leaf net crossed g_window[1] and clocked them at 335.4 ps, which the leaf
# split above now ends. The copies of slices 1 to 3 get a late clock of
# three buffers. Those of slice 0 are clocked late already (283.9 ps) and
# have 27.6 ps or more to spare.
#
# On run 18, with these chains, only g_walker[0] slice 1 still missed
# (-33.7 ps in, 177.1 ps to spare out); the others met with 26.0 ps or more
# on both sides, so only slice 1 of g_walker[0] may grow.
set walk_chain [masters {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}]
late_clock {u_parser.g_walker\\\[0\\\]*.g_upper_slice\\\[1\\\].u_position_copy.q*} $walk_chain 1
late_clock {u_parser.g_walker\\\[0\\\]*.g_upper_slice\\\[[23]\\\].u_position_copy.q*} $walk_chain 0
late_clock {u_parser.g_walker\\\[1\\\]*.g_upper_slice\\\[[123]\\\].u_position_copy.q*} $walk_chain 0

# ---------------------------------------------------------------------------
# Context reuse bit and unit bit
# ---------------------------------------------------------------------------
# On run 17 contexts[*][153] missed setup by 122.3 ps from the reuse
# compare copies, 72.7 ps of it clock skew: the copies (south-west, on the
# tree's slowest branch) were clocked at 284.0 ps and the contexts at
# 211.3 ps. Paths from the contexts' bits 153 and 436 had 322.8 and
# 565.5 ps to spare, and paths into the reuse copies 256.2 ps. The two
# context bits get a late clock of three buffers, and the reuse copies an
# early one that skips a tree level.
# On run 18 bit 153 still missed by 21.2 ps from the reuse copies, with
# 269.2 ps to spare out; bit 436 met (+5.0 ps in). On run 19 bit 153 missed
# by 49.9 ps at 325.7 ps of clock, with no room left under the insertion
# limit, so the compare now ends in the single flop reuse_now, which is
# clocked late in place of the context bits. Its outputs run only to the
# four context bits and the inner pass request.
late_clock {u_parser.reuse_now*} \
  [masters {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}] 1
late_clock {u_parser.contexts*\[436\\\]*} \
  [masters {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}] 0
#
# On run 18, clocked from two levels up at 244.6 to 246.9 ps, the reuse
# copies still launched the worst path into bit 153 (-21.2 ps), and the
# paths into them had 219.8 ps to spare at SS and 269.5 ps of hold slack.
# They are now clocked from three levels up.
early_clock {u_parser.g_reuse_match*.u_reuse_copy.q*} \
  [masters {BUFx16f_ASAP7_75t_SL}] 3
# ---------------------------------------------------------------------------
# Late chains against the insertion limit
# ---------------------------------------------------------------------------
# A late chain adds about 70 ps to a leaf that may already be late: on
# run 18 the walk position copies of g_walker[1] slices 1 and 2 hung on a
# split leaf net at 291 ps, and their chain of three buffers took them to
# 360.4 ps at sign-off, over the 350 ps limit at SS with aging, while the
# coarse stage, still the worst setup group, ranged from 287.2 to
# 329.7 ps. Each late chain is timed here on placement parasitics at SS
# with the aging derate. While its flops arrive later than late_limit, the
# chain's first buffer is taken out, down to its last buffer; while a
# chain that may grow has a BUFx4 (about 20 ps) to spare under the limit,
# one is put in front of it, up to six buffers. On run 18's tree this
# estimate read from 2.9 ps under to 16.6 ps over sign-off's figure on 31
# of the 32 late chains; the one that read 26.1 ps under it hung on the
# net of clkbuf_macro_43, which the added splits above now shorten. The
# limit leaves about 8 ps to the 350 ps limit.
set late_limit 342.0
set late_step 25.0

# A chain behind a macro split buffer is held 20 ps lower. On run 19 the
# net into clkbuf_macro_27 went round its macro and read 138.7 ps of slew
# after routing, and the chain behind it, timed here at 341.9 ps, arrived
# at 365.0 ps in sign-off. With that error a chain at 322 ps stays under
# 350 ps.
set late_split_margin 20.0
set late_length_max 6
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The chain's buffers from its source net to its flops
proc chain_buffers {source base} {
  set buffers {}
  set net $source
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ${base}_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend buffers $next
    set net [[$next findITerm Y] getNet]
  }
  if {[llength $buffers] == 0} {
    error "cts.tcl: no buffer of $base on [$source getName]"
  }
  return $buffers
}

proc behind_split {source} {
  set net $source
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      return 0
    }
    if {[string match clkbuf_macro_* [$driver getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc chain_limit {source} {
  global late_limit late_split_margin
  if {[behind_split $source]} {
    return [expr {$late_limit - $late_split_margin}]
  }
  return $late_limit
}

proc chain_arrival {buffers} {
  set net [[[lindex $buffers end] findITerm Y] getNet]
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set arrival [sta::pin_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "cts.tcl: no clock arrival at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $arrival)}]
  }
  return $worst
}

set trimmed 0
set grown 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  foreach chain $late_chains {
    lassign $chain source base grow
    set buffers [chain_buffers $source $base]
    set arrival [chain_arrival $buffers]
    set first [lindex $buffers 0]
    set limit [chain_limit $source]
    if {$arrival > $limit && [llength $buffers] > 1} {
      set output [[$first findITerm Y] getNet]
      set next_input [[lindex $buffers 1] findITerm A]
      $next_input disconnect
      $next_input connect $source
      [$first findITerm A] disconnect
      odb::dbInst_destroy $first
      odb::dbNet_destroy $output
      puts [format "cts: %s at %.1f ps, its first buffer taken out" $base $arrival]
      incr trimmed
    } elseif {$grow && $arrival + $late_step <= $limit &&
              [llength $buffers] < $late_length_max} {
      set name "${base}_p${pass}"
      set buffer [odb::dbInst_create $block [masters BUFx4_ASAP7_75t_SL] $name]
      set output [odb::dbNet_create $block "clknet_[string range $base 7 end]_p${pass}"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $output
      [$first findITerm A] disconnect
      [$first findITerm A] connect $output
      $buffer setLocation {*}[$first getLocation]
      $buffer setPlacementStatus PLACED
      puts [format "cts: %s at %.1f ps, a buffer put in front" $base $arrival]
      incr grown
    }
  }
}
estimate_parasitics -placement
foreach chain $late_chains {
  lassign $chain source base grow
  set buffers [chain_buffers $source $base]
  puts [format "cts: %s, %d buffers, flops at %.1f ps, limit %.1f ps" $base [llength $buffers] \
    [chain_arrival $buffers] [chain_limit $source]]
}
puts "cts: $trimmed buffers taken out of late chains and $grown put in"
unset ::clock_tree_built

# ---------------------------------------------------------------------------
# Trunk rule
# ---------------------------------------------------------------------------
# The trunk is every clock net above the leaf buffers, the nets into the
# gate clones included: a net with a load that is a tree buffer, inverter
# or clock gate driving a net of its own. It takes the grade's double-width,
# double-spacing rule on M5 to M7. Nets that drive only registers, SRAMs
# and balancing loads are leaves and keep the default rule.
source [file dirname $grade_lib]/clock_rule.tcl
set trunk_rule [$block findNonDefaultRule CLOCK_TRUNK]
set trunk_nets 0
set clock_nets [list [$block findNet clk] [$block findNet pclk]]
set clock_seen [dict create]
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  if {[dict exists $clock_seen [$net getName]]} continue
  dict set clock_seen [$net getName] 1
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] &&
        ![string match {INV*} [[$inst getMaster] getName]] &&
        ![string match {ICG*} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[llength [[$output getNet] getITerms]] < 2} continue
      set trunk 1
      lappend clock_nets [$output getNet]
    }
  }
  if {$trunk} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets under CLOCK_TRUNK"

global_connect
detailed_placement

write_db $build_dir/4_2_tree.odb
