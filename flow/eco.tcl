# ===========================================================================
# eco.tcl : Vt repair of the routed design on extracted parasitics
# ===========================================================================

source flow/load.tcl
source flow/eco_common.tcl
set step_start [clock seconds]

define_corners ss ff
read_libraries SS ss
read_libraries FF ff
# Repairs are judged in functional mode, as sign-off times the design.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
load_design $build_dir/5_route.odb

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M5-M7

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
proc slvt_share {} {
  global block
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

end_step load

# ---------------------------------------------------------------------------
# Timing on extracted parasitics
# ---------------------------------------------------------------------------
read_parasitics $build_dir/5_3_eco_before.spef

# The port budgets refer to the register nearest the mean clock arrival,
# which the SDC picks when it is read. At load it was picked without wire
# parasitics, where sign-off picks it on extracted ones, so the SDC is read
# again here.
read_constraints
set before [timing_figures 5_3_eco_before]
set slvt_before [slvt_share]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes ff \
  -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_before_hold.rpt
end_step extract_before

# ---------------------------------------------------------------------------
# Repairs by Vt swap
# ---------------------------------------------------------------------------
# The kit's three Vt flavors of a cell differ only in their implant layers,
# so a swap keeps every wire and needs no new route. Repairs that add or
# resize cells are not made here: on run 9 a detailed route after such an
# ECO, even 18 hold buffers, took the whole design through pin access
# (21 minutes) and a first round over the whole die (34 GB within four
# minutes), as long as the route stage itself.
proc footprints {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    lappend result [list [$inst getName] $footprint {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $result]
}
set footprints_before [footprints]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Setup: the logic cells of every failing path take the SLVT flavor, for a
# few rounds. The resizer's own Vt move (repair_timing -sequence vt_swap)
# crashed on run 10's routed database with the SPEF read.
proc swap_to_slvt {inst} {
  regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} target
  set cells [get_lib_cells -quiet */$target]
  if {[llength $cells] == 0} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex $cells 0]
  return 1
}

# A cell is left alone where a hold path at FF under 15 ps of slack runs
# through it, for setup as for slew below. On run 15 the setup swaps took
# the worst hold slack at FF from +3.3 to -1.9 ps. A margin on the pin
# property slack_min held back no cell there, although the FF hold paths
# under it ran through swapped cells, so the pins of the hold paths at FF
# are gathered instead, the worst path to each endpoint.
set hold_margin 15.0
proc hold_pins {margin} {
  set pins [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin -scenes ff] {
    foreach point [get_property $path points] {
      dict set pins [get_full_name [get_property $point pin]] 1
    }
  }
  return $pins
}

# The swaps aim at 5 ps of setup slack. Run 20's stage ended at +0.3 ps,
# where sign-off read -0.14 ps on a port path (s_axis_tkeep[12] into
# u_admission.pace[0]).
set setup_margin 5.0
set setup_swaps 0
set setup_hold_kept [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $setup_margin -scenes ss]
  if {[llength $paths] == 0} break

  # The path objects go stale once a cell changes, so the cells of every
  # path are gathered first.
  set targets [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_(L|R)$} $master] || [regexp {^(ICG|SDF|DFF)} $master]} continue
      dict set targets [$inst getName] [list $inst $pin]
    }
  }

  # Hold paths are found only once the setup paths are gathered, since a
  # hold search updates the timing graph under the path objects, and before
  # any swap, which replaces the pins of its cell.
  set on_hold_paths [hold_pins $hold_margin]
  set kept {}
  dict for {name target} $targets {
    if {[dict exists $on_hold_paths [get_full_name [lindex $target 1]]]} {
      lappend kept $name
    }
  }
  foreach name $kept {
    dict unset targets $name
    dict set setup_hold_kept $name 1
  }
  set swapped 0
  dict for {name target} $targets {
    incr swapped [swap_to_slvt [lindex $target 0]]
  }
  incr setup_swaps $swapped
  puts [format "eco.tcl: setup round %d, %d failing paths, %d cells to SLVT, WNS %.1f ps" $round \
    [llength $paths] $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {$swapped == 0} break
}
end_step repair_setup

# Slew: the driver of every net with a pin over its slew limit at SS takes
# the SLVT flavor, whose stronger drive sharpens the edge on the same wire,
# for a few rounds. On run 14 the routed design had 340 pins over the limit
# against 238 on global-route parasitics, on nets that the detailed router
# took round the south macro row with up to three times their
# global-route length. A driver on a hold path under the margin at FF is
# left alone, so that the swaps do not open a hold miss. Registers, clock
# gates and macros are not swapped, as for setup.
proc slew_violator_pins {report} {
  set file [open $report r]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+-?[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
      close $file
      error "eco.tcl: slew report line not understood: $line"
    }
    lappend pins $pin
  }
  close $file
  return [lsort -unique $pins]
}

set slew_swaps 0
set slew_hold_kept 0
set slew_ports [dict create]
for {set round 1} {$round <= 3} {incr round} {
  report_check_types -max_slew -violators -scenes ss > $reports/5_3_eco_slew_round.rpt
  set pins [slew_violator_pins $reports/5_3_eco_slew_round.rpt]
  if {[llength $pins] == 0} break
  set on_hold_paths [hold_pins $hold_margin]
  set targets [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    # A port's driver lies outside the block (run 18: the pclk port, whose
    # net the tree's root buffer loads).
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      dict set slew_ports $name 1
      continue
    }
    if {$pin eq ""} {
      error "eco.tcl: slew report pin $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "eco.tcl: slew report pin $name has no net"
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_(L|R)$} $master] || [regexp {^(ICG|SDF|DFF)} $master]} continue
      if {[dict exists $on_hold_paths [get_full_name $driver]]} {
        incr slew_hold_kept
        continue
      }
      dict set targets [$inst getName] $inst
    }
  }
  set swapped 0
  dict for {name inst} $targets {
    incr swapped [swap_to_slvt $inst]
  }
  incr slew_swaps $swapped
  puts [format "eco.tcl: slew round %d, %d pins over, %d drivers to SLVT" $round [llength $pins] $swapped]
  if {$swapped == 0} break
}
file delete $reports/5_3_eco_slew_round.rpt
puts "eco.tcl: ports over the slew limit, left to the driver outside: [lsort [dict keys $slew_ports]]"
end_step repair_slew

# Hold: the cells of every hold path under 0 ps at FF take the RVT flavor,
# the slowest, where every setup path through their output has more than
# 30 ps to spare. On run 18 two paths were left under 0 ps at FF after
# routing (-1.5 ps into a late-clocked walk position copy through its scan
# input, and -1.1 ps into g_fifo[2]), which the hold buffers of global
# route had met with 10 ps of margin on global-route parasitics. Swaps to
# RVT over many failing paths were tried on run 10's placement, each kept
# only where the timer showed a gain, and the worst hold slack still went
# from -21.7 to -32.4 ps over 309 swaps, so this stage takes only the few
# paths left after routing.
proc swap_to_rvt {inst} {
  regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t_R} target
  set cells [get_lib_cells -quiet */$target]
  if {[llength $cells] == 0} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex $cells 0]
  return 1
}

set setup_room 30.0
set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max 0 -scenes ff]
  if {[llength $paths] == 0} break
  set targets [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
      set inst [$iterm getInst]
      if {![regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} continue
      dict set targets [$inst getName] [list $inst $pin]
    }
  }

  # The setup slack is read only once every hold path is gathered, since
  # reading it updates the timing graph under the path objects (run 19's
  # first ECO stage stopped in the timer on a stale path). The pin property
  # is in the SDC's unit (ps).
  set swapped 0
  dict for {name target} $targets {
    lassign $target inst pin
    if {[get_property $pin slack_max] <= $setup_room} continue
    incr swapped [swap_to_rvt $inst]
  }
  incr hold_swaps $swapped
  puts [format "eco.tcl: hold round %d, %d failing paths at FF, %d cells to RVT, hold WNS at FF %.1f ps" \
    $round [llength $paths] $swapped [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {$swapped == 0} break
}
end_step repair_hold

# Every cell keeps its footprint and place, so no wire needs a new route.
if {[footprints] ne $footprints_before} {
  write_db $build_dir/5_3_eco_failed.odb
  error "eco.tcl: a cell was added, removed, moved or resized"
}

if {[catch {check_placement -verbose} message] || [catch {check_macros} message]} {
  write_db $build_dir/5_3_eco_failed.odb
  error $message
}

# extract_parasitics has dropped the router's patches from this database,
# so the swaps are written out and flow/eco_apply.tcl makes them on the
# routed database as the router left it.
set swap_file [open $build_dir/5_3_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters_before [$inst getName]]} {
    puts $swap_file [list [$inst getName] $master]
  }
}
close $swap_file
end_step write

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# Vt swaps leave every wire as it was, so the same extraction is read
# again onto the new cells.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_3_eco_before.spef
}
set after [timing_figures 5_3_eco_after]
set slvt_after [slvt_share]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes ff \
  -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_hold.rpt
end_step extract_after

write_summary $reports/5_3_eco_summary.txt "extracted parasitics" $before $after [list \
  [list "SLVT share of cells (%)" "%10.1f %10.1f" $slvt_before $slvt_after] \
  [list "cells swapped to SLVT for setup" "%10d" $setup_swaps] \
  [list "setup cells kept for hold slack" "%10d" [dict size $setup_hold_kept]] \
  [list "net drivers swapped to SLVT for slew" "%10d" $slew_swaps] \
  [list "slew drivers kept for hold slack" "%10d" $slew_hold_kept] \
  [list "ports over the slew limit, not swapped" "%10d" [dict size $slew_ports]] \
  [list "cells swapped to RVT for hold" "%10d" $hold_swaps]]
