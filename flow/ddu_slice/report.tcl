# ============================================================================
# report.tcl : timing, area and picture of one slice stage
# ============================================================================

source flow/common/views.tcl

set build  $::env(SLICE_BUILD)
set stage  $::env(SLICE_STAGE)
set prefix $build/reports/$stage

read_db $build/$stage.odb
read_timing_views {SS FF}
read_sdc constraints/ddu_slice.func.sdc
set_wire_estimates
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Slow corner setup and fast corner hold, clocks ideal before the tree
report_checks -scenes SS -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt

# The same without scan_en, which the flow times at the functional clock
set functional [all_registers]
foreach port [all_inputs] {
  if {[get_full_name $port] ni {scan_en test_mode}} { lappend functional $port }
}
report_checks -scenes SS -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -from $functional -fields {slew cap fanout} -digits 1 > $prefix.setup_functional.rpt

report_checks -scenes FF -path_delay min -sort_by_slack -group_path_count 10 \
  -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt

set setup_wns [sta::worst_slack -corner SS -max]
set setup_tns [sta::total_negative_slack -corner SS -max]
set hold_wns  [sta::worst_slack -corner FF -min]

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
    hold_wns_ps  [format %.1f $hold_wns] \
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

# Placement view: cells, banks and pins, without the supply grid
save_image -width 700 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $prefix.png
