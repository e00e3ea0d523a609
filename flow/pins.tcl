# ===========================================================================
# pins.tcl : port placement by interface and edge
# ===========================================================================

source flow/load.tcl

read_libraries SS
load_design $build_dir/2_3_tapcell.odb

set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  if {![llength $found]} {
    error "pins.tcl: no port matches $patterns"
  }
  return [lsort -dictionary $found]
}

set ingress [ports_matching {s_axis_*}]
set egress  [ports_matching {m_axis_*}]
set apb     [ports_matching {apb_*}]
set clocks  [ports_matching {clk pclk rst_n presetn}]
set test    [ports_matching {scan_en test_mode scan_in* scan_out*}]

set grouped [concat $ingress $egress $apb $clocks $test]
if {[llength $grouped] != [llength [$block getBTerms]]} {
  error "pins.tcl: [expr {[llength [$block getBTerms]] - [llength $grouped]}] ports belong to no interface"
}

# ---------------------------------------------------------------------------
# Free spans of the south edge
# ---------------------------------------------------------------------------
set die [$block getDieArea]
set die_left  [um [$die xMin]]
set die_right [um [$die xMax]]
set core_bottom [um [[$block getCoreArea] yMin]]

# Macros standing on the south edge, with their 2 um keep-out
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[um [$box yMin]] - $core_bottom < 0.27} {
    lappend spans [list [expr {[um [$box xMin]] - 2.0}] [expr {[um [$box xMax]] + 2.0}]]
  }
}
set spans [lsort -real -index 0 $spans]
if {[llength $spans] != 9} {
  error "pins.tcl: expected 9 macros on the south edge (root, windows, FIFOs), found [llength $spans]"
}

set free {}
set x [expr {$die_left + 2.0}]
foreach span $spans {
  lassign $span left right
  if {$left - $x >= 2.0} {
    lappend free [list $x $left]
  }
  set x [expr {max($x, $right)}]
}
lappend free [list $x [expr {$die_right - 2.0}]]

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# APB enters west of the macro row, next to the APB slave.
lassign [lindex $free 0] apb_left apb_right

# Clocks and resets take the free span nearest the south centre.
set centre [expr {($die_left + $die_right) / 2}]
set best {}
foreach span $free {
  lassign $span left right
  set nearest [expr {min(max($centre, $left), $right)}]
  set distance [expr {abs($nearest - $centre)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance [expr {max($left, $nearest - 3.0)}] [expr {min($right, $nearest + 3.0)}]]
  }
}
lassign $best distance clock_left clock_right

# Scan and test ports take the span east of the macro row.
lassign [lindex $free end] test_left test_right
if {$test_left < $clock_right} {
  set test_left $clock_right
}

puts [format "pins: APB %.1f-%.1f, clocks %.1f-%.1f, test %.1f-%.1f um" \
  $apb_left $apb_right $clock_left $clock_right $test_left $test_right]

set_io_pin_constraint -pin_names $ingress -region left:*  -group -order
set_io_pin_constraint -pin_names $egress  -region right:* -group -order
set_io_pin_constraint -pin_names $apb     -region [format "bottom:%.2f-%.2f" $apb_left $apb_right] -group -order
set_io_pin_constraint -pin_names $clocks  -region [format "bottom:%.2f-%.2f" $clock_left $clock_right]
set_io_pin_constraint -pin_names $test    -region [format "bottom:%.2f-%.2f" $test_left $test_right] -group -order

place_pins -hor_layers {M6} -ver_layers {M5 M7} -corner_avoidance 2

write_db $build_dir/2_4_pins.odb
