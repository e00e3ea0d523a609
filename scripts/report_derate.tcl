# ===========================================================================
# report_derate.tcl : timing reports with the derates in use
# ===========================================================================
# One corner per session, with the flow's environment as the Makefile exports it:
#   DERATE_CORNER=SS openroad -no_init -exit scripts/report_derate.tcl
#   DERATE_CORNER=FF openroad -no_init -exit scripts/report_derate.tcl
# DERATE_ODB and DERATE_SPEF name another database and its parasitics,
# DERATE_DIR another folder for the report.

source flow/load.tcl

set corner $::env(DERATE_CORNER)
if {$corner ni {SS FF}} {
  error "report_derate.tcl: DERATE_CORNER must be SS or FF"
}
set odb_file $build_dir/results/final.odb
if {[info exists ::env(DERATE_ODB)]} {
  set odb_file $::env(DERATE_ODB)
}
set out_dir build/checks
if {[info exists ::env(DERATE_DIR)]} {
  set out_dir $::env(DERATE_DIR)
}
file mkdir $out_dir
set report $out_dir/derate_$corner.rpt

# The specification's derate set, the same at both corners
set expected {
  cell  late  1.113
  cell  early 0.95
  net   late  1.05
  net   early 0.95
  macro late  1.166
  macro early 0.90
}
set tolerance 0.002

# Arcs shorter than this are left out of the factors, because arrivals are
# held in single precision and a sub-picosecond step loses its ratio.
set shortest_arc 0.5e-12

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------
read_libraries $corner
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
load_design $odb_file
set_propagated_clock [all_clocks]

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(DERATE_SPEF)]} {
  read_spef $::env(DERATE_SPEF)
  set parasitics "SPEF $::env(DERATE_SPEF)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set channel [open $report w]
puts $channel "Derates in use: $corner, func mode, clocks propagated"
puts $channel "Database:    $odb_file"
puts $channel "Constraints: $sdc_path"
puts $channel "Parasitics:  $parasitics"
puts $channel ""
close $channel

# ---------------------------------------------------------------------------
# Derates as the timer holds them
# ---------------------------------------------------------------------------
set written $out_dir/derate_$corner.sdc
write_sdc -digits 4 $written
set input [open $written]
set derate_lines [regexp -all -inline -line {^set_timing_derate.*$} [read $input]]
close $input

set channel [open $report a]
puts $channel "Derate settings written back by the timer"
foreach line $derate_lines {
  puts $channel "  $line"
}
puts $channel ""
close $channel

# ---------------------------------------------------------------------------
# Arc factors along a path
# ---------------------------------------------------------------------------
# Each step of the path is divided by the library delay of its arc, as the
# delay calculator holds it before derating. The data points come with their
# own arrivals. The launch clock pins come without, so their edges are traced
# back from the clock pin and their arrivals read from the pins.
set factors {}

proc arc_class {pin role} {
  global macro_names
  if {$role eq "wire"} {
    return net
  }
  if {[[[$pin instance] cell] name] in $macro_names} {
    return macro
  }
  return cell
}

# Arcs between two pins for the given edges. A cell with state-dependent
# arcs has several, and the timer takes the slowest late and the fastest
# early, so the table does too.
proc path_arcs {from from_edge to to_edge} {
  set found {}
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach arc [$edge timing_arcs] {
      if {($from_edge eq "" || [$arc from_edge_name] eq $from_edge) && [$arc to_edge_name] eq $to_edge} {
        lappend found [list $edge $arc]
      }
    }
  }
  if {![llength $found]} {
    error "report_derate.tcl: no $to_edge arc from [get_full_name $from] to [get_full_name $to]"
  }
  return $found
}

# {pin arrival edge section} from the clock source to the endpoint
proc path_steps {path_end side} {
  set min_max [expr {$side eq "late" ? "max" : "min"}]
  set steps {}
  foreach point [get_property $path_end points] {
    lappend steps [list [$point pin] [$point arrival] [expr {[$point edge] eq "^" ? "rise" : "fall"}] data]
  }
  set pins [lreverse [[$path_end path] pins]]
  set clock_pins [lrange $pins 0 [expr {[lsearch -exact $pins [lindex $steps 0 0]] - 1}]]
  set edge [lindex $steps 0 2]
  set to [lindex $steps 0 0]
  foreach pin [lreverse $clock_pins] {
    lassign [lindex [path_arcs $pin "" $to $edge] 0] timing_edge arc
    set edge [$arc from_edge_name]
    set arrival [expr {1e-12 * [get_property $pin arrival_${min_max}_$edge]}]
    set steps [linsert $steps 0 [list $pin $arrival $edge clock]]
    set to $pin
  }
  return $steps
}

# Table lines of one path, and its factors kept for the summary
proc arc_lines {path_end side} {
  global factors shortest_arc
  set index [expr {$side eq "late" ? 1 : 0}]
  set lines [list [format "  %-60s %-6s %-5s %9s %9s %7s" pin class path library derated factor]]
  set previous ""
  foreach step [path_steps $path_end $side] {
    lassign $step pin arrival edge section
    if {$previous ne ""} {
      lassign $previous from from_arrival from_edge
      set library ""
      foreach candidate [path_arcs $from $from_edge $pin $edge] {
        lassign $candidate candidate_edge arc
        set delay [lindex [$candidate_edge arc_delays $arc] $index]
        if {$library eq "" || ($side eq "late" && $delay > $library) || ($side eq "early" && $delay < $library)} {
          set library $delay
          set timing_edge $candidate_edge
        }
      }
      set class [arc_class $pin [$timing_edge role]]
      set derated [expr {$arrival - $from_arrival}]
      set shown [format %7s short]
      if {$library >= $shortest_arc} {
        set factor [expr {$derated / $library}]
        dict lappend factors "$class $side" $factor
        dict lappend factors "$class $side $section" $factor
        set shown [format %7.4f $factor]
      }
      lappend lines [format "  %-60s %-6s %-5s %9.2f %9.2f %s" [get_full_name $pin] $class $section \
        [expr {1e12 * $library}] [expr {1e12 * $derated}] $shown]
    }
    set previous $step
  }
  return $lines
}

# The worst path of a search is found again by its start and end, so that
# the report and the arc table show the same path.
proc report_path {title side arguments} {
  global report
  set path_delay [expr {$side eq "late" ? "max" : "min"}]
  set path_ends [find_timing_paths -path_delay $path_delay -sort_by_slack -group_path_count 1 {*}$arguments]
  if {![llength $path_ends]} {
    error "report_derate.tcl: no path for $title"
  }
  set path_end [lindex $path_ends 0]
  set start [get_property $path_end startpoint]
  set from [$start instance]
  if {$from eq [sta::top_instance]} {
    set from $start
  }
  set to [get_property $path_end endpoint]
  set selection [list -from $from -to $to -path_delay $path_delay]

  set lines [arc_lines [lindex [find_timing_paths {*}$selection] 0] $side]

  set channel [open $report a]
  puts $channel "=========================================================================="
  puts $channel $title
  puts $channel "=========================================================================="
  close $channel
  report_checks {*}$selection -format full_clock_expanded -fields {input_pin slew capacitance} -digits 2 >> $report
  set channel [open $report a]
  puts $channel "Arcs of this path, library delay against derated delay (ps)"
  puts $channel [join $lines "\n"]
  puts $channel ""
  close $channel
}

# ---------------------------------------------------------------------------
# Reported paths
# ---------------------------------------------------------------------------
set macros [get_cells -filter "ref_name =~ fake*" *]
if {[llength $macros] != 14} {
  error "report_derate.tcl: expected 14 macros, found [llength $macros]"
}

report_path "Worst setup path, late derates"              late  {}
report_path "Worst hold path, early derates"               early {}
report_path "Worst setup path from a macro, late derates"  late  [list -from $macros]
report_path "Worst hold path from a macro, early derates"  early [list -from $macros]

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
set channel [open $report a]
puts $channel "Derate factors seen on the reported arcs against the specification"
puts $channel [format "  %-6s %-6s %6s %8s %8s %8s  %s" class side arcs lowest highest expected result]
set failed {}
foreach {class side value} $expected {
  set key "$class $side"
  set seen [expr {[dict exists $factors $key] ? [dict get $factors $key] : {}}]
  if {![llength $seen]} {
    puts $channel [format "  %-6s %-6s %6d %8s %8s %8.3f  %s" $class $side 0 - - $value MISSING]
    lappend failed "$key missing"
    continue
  }
  set lowest [tcl::mathfunc::min {*}$seen]
  set highest [tcl::mathfunc::max {*}$seen]
  set result OK
  if {abs($lowest - $value) > $tolerance || abs($highest - $value) > $tolerance} {
    set result WRONG
    lappend failed [format "%s %.4f to %.4f, expected %.3f" $key $lowest $highest $value]
  }
  puts $channel [format "  %-6s %-6s %6d %8.4f %8.4f %8.3f  %s" $class $side [llength $seen] $lowest $highest $value $result]
}
puts $channel ""
puts $channel "Arc counts by path section"
foreach key [lsort [dict keys $factors]] {
  if {[llength $key] == 3} {
    puts $channel [format "  %-20s %6d" $key [llength [dict get $factors $key]]]
  }
}
close $channel

puts "report_derate: $corner report in $report"
if {[llength $failed]} {
  error "report_derate.tcl: derates at $corner not as specified: [join $failed {; }]"
}
puts "report_derate: $corner derates as specified"
