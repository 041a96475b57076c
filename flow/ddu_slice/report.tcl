# ============================================================================
# report.tcl : timing, area and picture of one slice stage
# ============================================================================

source flow/common/views.tcl

set build  $::env(SLICE_BUILD)
set stage  $::env(SLICE_STAGE)
set corner $::env(SLICE_REPORT_CORNER)
set prefix $build/reports/$stage

read_db $build/$stage.odb
read_timing_views $corner
set_wire_estimates

# ----------------------------------------------------------------------------
# Parasitics of the stage
# ----------------------------------------------------------------------------

# Placement estimates with ideal clocks before the tree, the stored global
# routes after it, and extraction once routed. The SDC takes the port
# budgets' reference register at the mean clock arrival when it is read,
# so the wires are estimated or read first, and extraction again after it,
# as sign-off does.
proc stage_parasitics {stage} {
  global build
  switch $stage {
    place - cts { estimate_parasitics -placement }
    grt         { estimate_parasitics -global_routing }
    default     { read_spef $build/$stage.spef }
  }
}
stage_parasitics $stage
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc constraints/ddu_slice.func.sdc
if {$stage ne "place"} { set_propagated_clock [all_clocks] }
if {$stage ni {place cts grt}} { stage_parasitics $stage }

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------

if {$corner eq "FF"} {
  report_checks -path_delay min -sort_by_slack -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  set violators [sta::endpoint_violation_count min]
  set file [open $prefix.hold.metrics w]
  puts $file [format "%-13s %s" hold_wns_ps [format %.1f $hold_wns]]
  puts $file [format "%-13s %s" hold_tns_ps [format %.1f $hold_tns]]
  puts $file [format "%-13s %s" hold_failing $violators]
  close $file
  puts "report: hold $hold_wns ps, $violators failing endpoints"
  exit
}

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------

report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt

# The same without scan_en, which the flow times at the functional clock
set functional [all_registers]
foreach port [all_inputs] {
  if {[get_full_name $port] ni {scan_en test_mode}} { lappend functional $port }
}
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -from $functional -fields {slew cap fanout} -digits 1 > $prefix.setup_functional.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Skew, insertion delay and the slew at every register and bank clock pin
set latency_max 0.0
set latency_min 1e9
set slew_max 0.0
set slew_pin ""
set clock_pins [all_registers -clock_pins]
if {$stage ne "place"} {
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_max} { set slew_max $slew; set slew_pin [get_full_name $pin] }
  }
}
report_clock_skew -setup -digits 1 > $prefix.clock.rpt
catch {report_clock_latency -digits 1 >> $prefix.clock.rpt}
set file [open $prefix.clock.rpt a]
puts $file [format "clock pins %d, largest slew %.1f ps at %s" [llength $clock_pins] $slew_max $slew_pin]
close $file

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set counts {cells 0 flops 0 scan_flops 0 slvt 0 taps 0 buffers 0}
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan_flops }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  }
}

set used [expr {$cell_area + $tap_area + $macro_area}]
set utilization [expr {100.0 * $used / $core_area}]
set slvt_share  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]

set metrics [open $prefix.metrics w]
foreach {key value} [list \
    stage        $stage \
    setup_wns_ps [format %.1f $setup_wns] \
    setup_tns_ps [format %.1f $setup_tns] \
    clock_slew_ps [format %.1f $slew_max] \
    core_um2     [format %.1f $core_area] \
    cell_um2     [format %.1f $cell_area] \
    tap_um2      [format %.1f $tap_area] \
    macro_um2    [format %.1f $macro_area] \
    util_pct     [format %.2f $utilization] \
    cells        [dict get $counts cells] \
    flops        [dict get $counts flops] \
    scan_flops   [dict get $counts scan_flops] \
    buffers      [dict get $counts buffers] \
    taps         [dict get $counts taps] \
    slvt_pct     [format %.2f $slvt_share]] {
  puts $metrics [format "%-13s %s" $key $value]
  puts [format "%-13s %s" $key $value]
}
close $metrics

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Cells, banks and pins, without the supply grid
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $prefix.png
