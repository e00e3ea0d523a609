# ===========================================================================
# clock_gates.tcl : clock gates cloned by placement before the tree
# ===========================================================================

# The tree builder gives every gated net a subtree of two levels or more, and
# then pads every other branch to match, which took the aged insertion past
# 350 ps (run 7). Each gate is cloned here so that one clone drives at most
# gate_fanout sinks straight, and the gated nets are left out of the tree.
# ICGx3 clones left 10,029 of 14,456 gated clock pins over 45 ps at SS, and
# ICGx8DC clones 35 (run 8), so the strong gate is used.
set gate_fanout 16
set gate_master ICGx8DC_ASAP7_75t_SL

# A group is also split while its sinks span more than gate_span um (width
# plus height). On run 19 the held-beat clone u_icg_clone5 of
# g_buffer[0].g_beat[3] drove 16 registers 44 um apart north to south
# through 88 um of wire, and its pins read up to 55.2 ps of clock slew at TT
# in sign-off; 33 clones spanned more than 40 um.
set gate_span 40.0

proc clock_gate_sinks {gate} {
  set sinks {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      if {[$iterm getInst] ne $gate} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc by_x {a b} {
  return [expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}]
}

proc by_y {a b} {
  return [expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}]
}

# Sinks in groups of at most size, split at the median of the longer side
# until each group fits. Run 10's split into columns and then rows left
# groups that spanned a whole register column, on leaf nets of up to 243 ps
# of slew at FF.
#
# A group never has sinks on both sides of a macro. The macros obstruct M1
# to M4, so such a leaf net, which routes on the signal layers, went round
# the macro: on run 12, the 16 sinks of one clone lay either side of a
# payload FIFO macro, and its leaf net took 153 um of wire and 196.5 ps of
# slew at SS.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The macro that the sinks surround, split at its middle: {axis coordinate},
# or an empty list
proc macro_split {sinks xs ys} {
  global gate_macro_boxes
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  foreach box $gate_macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x_min < $mx0 && $x_max > $mx1 && $y_min < $my1 && $y_max > $my0} {
      return [list x [expr {($mx0 + $mx1) / 2}]]
    }
    if {$y_min < $my0 && $y_max > $my1 && $x_min < $mx1 && $x_max > $mx0} {
      return [list y [expr {($my0 + $my1) / 2}]]
    }
  }
  return {}
}

proc sink_groups {sinks size} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set split [macro_split $sinks $xs $ys]
  if {[llength $split] > 0} {
    incr ::gate_macro_splits
    lassign $split axis coordinate
    set near {}
    set far {}
    foreach iterm $sinks x $xs y $ys {
      if {[set $axis] < $coordinate} {
        lappend near $iterm
      } else {
        lappend far $iterm
      }
    }
    return [concat [sink_groups $near $size] [sink_groups $far $size]]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span_max [expr {$::gate_span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set count [llength $sinks]
  if {$count <= $size && ($count < 2 || $width + $height <= $span_max)} {
    return [list $sinks]
  }
  set order [expr {$width >= $height ? "by_x" : "by_y"}]
  set sorted [lsort -command $order $sinks]

  # Split on a multiple of size, so that groups stay full, and a group
  # that is only too wide at its median
  if {$count <= $size} {
    incr ::gate_span_splits
    set half [expr {($count + 1) / 2}]
  } else {
    set groups [expr {($count + $size - 1) / $size}]
    set half [expr {(($groups + 1) / 2) * $size}]
  }
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [sink_groups [lrange $sorted $half end] $size]]
}

proc clone_clock_gates {} {
  global gate_fanout gate_master gate_macro_boxes
  set gate_macro_boxes [macro_boxes]
  set ::gate_macro_splits 0
  set ::gate_span_splits 0
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_master]
  if {$master eq "NULL"} {
    error "clock_gates.tcl: no $gate_master"
  }

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set clones 0
  foreach gate $gates {
    set sinks [clock_gate_sinks $gate]
    set name [$gate getName]
    set inputs {}
    foreach pin {CLK ENA SE} {
      dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    set output [[$gate findITerm GCLK] getNet]

    set groups [sink_groups $sinks $gate_fanout]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set clone $gate
        $clone swapMaster $master
        set net $output
      } else {
        set clone [odb::dbInst_create $block $master ${name}_clone$index]
        dict for {pin input} $inputs {
          [$clone findITerm $pin] connect $input
        }
        set net [odb::dbNet_create $block [$output getName]_clone$index]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        incr clones
      }

      # The clone stands at its group's centre, legalized later.
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        if {$index > 0} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set count [llength $group]
      $clone setLocation [expr {$x / $count}] [expr {$y / $count}]
      $clone setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock_gates: [llength $gates] clock gates, $clones clones added, $::gate_macro_splits splits at a macro, $::gate_span_splits for span"
}
