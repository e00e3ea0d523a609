# ===========================================================================
# eco_common.tcl : parasitics and timing figures of the ECO stages
# ===========================================================================
# Run time and peak memory of each step, for the summary
set step_times {}
proc end_step {name} {
  global step_start step_times
  set now [clock seconds]
  set status [open /proc/self/status r]
  regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
  close $status
  lappend step_times [list $name [expr {$now - $step_start}] [expr {$peak_kb / 1048576.0}]]
  puts "step $name took [expr {$now - $step_start}] s"
  set step_start $now
}

# The extractor does not annotate the timer, so its SPEF is read back into
# each corner. One rule file serves both corners. The clock root must then
# carry wire capacitance at every corner, or timing would use pin loads only.
proc read_parasitics {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
    set wire_cap [sta::Net_wire_capacitance [get_nets clk] [sta::find_scene $corner] max]
    if {$wire_cap <= 0} {
      error "read_parasitics: no parasitics on net clk at $corner after reading $spef"
    }
    puts [format "read_parasitics: net clk wire capacitance at %s %.2f fF" $corner [sta::capacitance_sta_ui $wire_cap]]
  }
}

proc count_violators {report} {
  set file [open $report r]
  set count [regexp -all -line {\(VIOLATED\)$} [read $file]]
  close $file
  return $count
}

# Setup and hold at both corners, and the slew and capacitance violators
proc timing_figures {prefix} {
  global reports
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  report_check_types -max_slew -violators -scenes ss > $reports/${prefix}_slew.rpt
  report_check_types -max_capacitance -violators -scenes ss > $reports/${prefix}_cap.rpt
  return [list \
    [sta::time_sta_ui [sta::worst_slack_scene $ss max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $ss min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $ff min]] \
    [count_violators $reports/${prefix}_slew.rpt] \
    [count_violators $reports/${prefix}_cap.rpt]]
}

# Summary of an ECO stage: the figures before and after, the stage's own
# rows, and the time and peak memory of each step
proc write_summary {path title before after rows} {
  global step_times
  set summary [open $path w]
  puts $summary [format "%-40s %10s %10s" $title before after]
  foreach label {
    "setup WNS at SS (ps)"
    "setup TNS at SS (ps)"
    "hold WNS at SS (ps)"
    "hold WNS at FF (ps)"
    "max slew violators at SS"
    "max capacitance violators at SS"
  } value_before $before value_after $after {
    set style [expr {[string match *violators* $label] ? "%10d" : "%10.1f"}]
    puts $summary [format "%-40s $style $style" $label $value_before $value_after]
  }
  foreach row $rows {
    puts $summary [format "%-40s [lindex $row 1]" [lindex $row 0] {*}[lrange $row 2 end]]
  }
  puts $summary ""
  puts $summary [format "%-40s %10s %10s" step "time (s)" "peak (GB)"]
  foreach step $step_times {
    lassign $step name seconds peak
    puts $summary [format "%-40s %10d %10.1f" $name $seconds $peak]
  }
  close $summary
}
