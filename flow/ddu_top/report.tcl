# ============================================================================
# report.tcl : timing, area and cell counts of one top stage
# ============================================================================

source flow/common/views.tcl
source flow/ddu_top/slice_views.tcl

set build  $::env(TOP_BUILD)
set stage  $::env(TOP_STAGE)
set prefix $build/reports/$stage

read_db $build/$stage.odb
read_top_timing {SS FF}
read_sdc constraints/ddu_top.func.sdc
set_wire_estimates
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Slow corner setup and fast corner hold, clocks ideal before the tree
report_checks -scenes SS -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -scenes SS -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
  -format end > $prefix.setup_ends.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 \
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
set die   [$block getDieArea]
set die_area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}

set counts {cells 0 flops 0 scan_flops 0 slvt 0 taps 0 buffers 0 slices 0}
set areas  {cells 0.0 taps 0.0 slices 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts slices
    dict set areas slices [expr {[dict get $areas slices] + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  if {[string match SDF* $name]} { dict incr counts scan_flops }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}

set row_use    [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps]) / $row_area}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]

set metrics [open $prefix.metrics w]
foreach {key value} [list \
    stage         $stage \
    die_um        [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
    die_um2       [format %.1f $die_area] \
    setup_wns_ps  [format %.1f $setup_wns] \
    setup_tns_ps  [format %.1f $setup_tns] \
    hold_wns_ps   [format %.1f $hold_wns] \
    row_um2       [format %.1f $row_area] \
    cell_um2      [format %.1f [dict get $areas cells]] \
    row_use_pct   [format %.2f $row_use] \
    cells         [dict get $counts cells] \
    flops         [dict get $counts flops] \
    scan_flops    [dict get $counts scan_flops] \
    buffers       [dict get $counts buffers] \
    taps          [dict get $counts taps] \
    slices        [dict get $counts slices] \
    slvt_pct      [format %.2f $slvt_share]] {
  puts $metrics [format "%-14s %s" $key $value]
  puts [format "%-14s %s" $key $value]
}
close $metrics

# Placement for the picture
write_def $prefix.def
