# ============================================================================
# report.tcl : timing, area and cell counts of one top stage
# ============================================================================

source flow/common/views.tcl
source flow/ddu_top/slice_views.tcl

set build  $::env(TOP_BUILD)
set stage  $::env(TOP_STAGE)
set prefix $build/reports/$stage

read_db $build/$stage.odb

if {$stage eq "place"} {
  # ----------------------------------------------------------------------------
  # Timing at placement
  # ----------------------------------------------------------------------------
  # Slow corner setup and fast corner hold, clocks ideal before the tree
  read_top_timing {SS FF}
  read_sdc constraints/ddu_top.func.sdc
  set_wire_estimates
  estimate_parasitics -placement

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
  set stage_figures {}
} else {
  # ----------------------------------------------------------------------------
  # Timing after the tree, one corner a session
  # ----------------------------------------------------------------------------
  # Stage estimates after the tree and before routing, the stored global
  # routes at global route, and extraction once routed
  set corner $::env(TOP_REPORT_CORNER)
  read_top_timing $corner
  set_wire_estimates

  # Port budgets count from the register that the SDC finds nearest the
  # mean clock arrival as it is read, so extracted wires are read before the
  # SDC and again after it, as in sign-off. Read only after the SDC, they
  # left round 3's final top with a reference 21.8 ps early and its
  # m_axis_tready paths 21.7 ps better than in sign-off. Wire estimates need
  # the clocks, so the estimate stages still take the reference without wires.
  set extracted [expr {$stage ni {cts trunk hold grt}}]
  if {$extracted} { read_spef $build/$stage.spef }
  set ::clock_tree_built 1
  read_sdc constraints/ddu_top.func.sdc
  set_propagated_clock [all_clocks]
  switch $stage {
    cts     -
    trunk   -
    hold    { estimate_parasitics -placement }
    grt     { estimate_parasitics -global_routing }
    default { read_spef $build/$stage.spef }
  }

  # Hold at the fast corner
  if {$corner eq "FF"} {
    report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
    set file [open $prefix.hold.metrics w]
    puts $file [format "%-14s %.1f" hold_wns_ps [sta::worst_slack -min]]
    puts $file [format "%-14s %.1f" hold_tns_ps [sta::total_negative_slack -min]]
    puts $file [format "%-14s %d" hold_failing [sta::endpoint_violation_count min]]
    close $file
    puts "report: $stage hold [format %.1f [sta::worst_slack -min]] ps"
    exit
  }

  # Setup and electrical limits at the slow corner
  report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
    -format end > $prefix.setup_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]

  # The same with scan_en and test_mode low, as sign-off's functional mode
  # holds them; the flow leaves them free
  set test_controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_controls
  report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $prefix.setup_functional.rpt
  set functional_wns [sta::worst_slack -max]
  set functional_tns [sta::total_negative_slack -max]
  unset_case_analysis $test_controls
  set hold_wns  nan
  if {[file exists $prefix.hold.metrics]} {
    set file [open $prefix.hold.metrics]
    regexp {hold_wns_ps\s+(\S+)} [read $file] -> hold_wns
    close $file
  }

  # Clock arrival at the top's registers and at the slices' pins, with the
  # slice Liberty's own tree, and the largest slew at any clock pin
  set register_arrivals {}
  set slew_max 0.0
  set slew_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_max} { set slew_max $slew; set slew_pin [get_full_name $pin] }
  }
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![regexp {^u_slice_\d+/} [get_full_name $pin]]} {
      lappend register_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set register_arrivals [lsort -real $register_arrivals]
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  set slice_arrivals [lsort -real [lmap pin [get_pins u_slice_*/core_clk] {get_property $pin arrival_max_rise}]]

  # Port budget reference against the mean, both midway between early and
  # late arrival as the SDC's helper takes them
  set references [array names ::clock_arrival::chosen core_clk,*]
  if {[llength $references] != 1} { error "report: [llength $references] port budget references of core_clk recorded, expected 1" }
  set reference_pin $::clock_arrival::chosen([lindex $references 0])
  set reference_mid [expr {([get_property $reference_pin arrival_max_rise] + [get_property $reference_pin arrival_min_rise]) / 2.0}]
  set middle_mean   [mean_clock_arrival core_clk]

  report_clock_skew -setup -digits 1 > $prefix.clock.rpt
  report_clock_latency -include_internal_latency -digits 1 >> $prefix.clock.rpt
  set file [open $prefix.clock.rpt a]
  puts $file [format "top core_clk registers %d, arrival %.1f to %.1f ps, mean %.1f ps" [llength $register_arrivals] \
    [lindex $register_arrivals 0] [lindex $register_arrivals end] $register_mean]
  puts $file [format "slice core_clk pins, arrival %.1f to %.1f ps" [lindex $slice_arrivals 0] [lindex $slice_arrivals end]]
  puts $file [format "largest clock-pin slew %.1f ps at %s" $slew_max $slew_pin]
  puts $file [format "port budget reference %s, mid arrival %.1f ps, mean of mid arrivals %.1f ps" \
    [get_full_name $reference_pin] $reference_mid $middle_mean]
  close $file

  set stage_figures [list \
    functional_wns_ps [format %.1f $functional_wns] \
    functional_tns_ps [format %.1f $functional_tns] \
    clock_min_ps     [format %.1f [lindex $register_arrivals 0]] \
    clock_mean_ps    [format %.1f $register_mean] \
    clock_max_ps     [format %.1f [lindex $register_arrivals end]] \
    slice_clock_ps   [format "%.1f to %.1f" [lindex $slice_arrivals 0] [lindex $slice_arrivals end]] \
    clock_slew_ps    [format %.1f $slew_max] \
    reference_offset_ps [format %+.1f [expr {round(10.0 * ($reference_mid - $middle_mean)) / 10.0}]]]

  # Router figures from the stage's own log and marker file
  if {$stage eq "grt" && [file exists $build/logs/grt.log]} {
    set file [open $build/logs/grt.log]
    set overflow [lindex [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} [read $file]] end]
    close $file
    lappend stage_figures overflow $overflow
  }
  if {$stage in {route eco eco2 eco3 final}} {
    set file [open $build/reports/$stage.drc.rpt]
    lappend stage_figures router_markers [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
    close $file
  }
}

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
  if {[string match FILLER* $name]} { continue }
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
foreach {key value} [list {*}$stage_figures \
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

# Placement for the picture; the final stage writes its own DEF
if {$stage eq "place"} { write_def $prefix.def }
