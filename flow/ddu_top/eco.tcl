# ============================================================================
# eco.tcl : setup, hold and slew repair on the routed top, one round
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/ddu_top/slice_views.tcl
source flow/ddu_top/hold_cells.tcl
source flow/ddu_top/eco_hold.tcl
source flow/ddu_top/eco_route.tcl

set build $::env(TOP_BUILD)
# Each round reads the stage before it with that stage's extracted
# parasitics (route, then the first round) and writes its own
set from  $::env(TOP_ECO_FROM)
set to    $::env(TOP_ECO_TO)
# full: every signal net is routed again from its guides (the fallback);
# incremental: only the nets that the round changes, see the route below
set route_mode [expr {[info exists ::env(TOP_ECO_ROUTE)] ? $::env(TOP_ECO_ROUTE) : "full"}]
if {$route_mode ni {full incremental}} { error "eco: TOP_ECO_ROUTE is $route_mode, not full or incremental" }

read_db $build/$from.odb
read_top_timing {SS FF}
set_cell_choice
set block [ord::get_db_block]

# Nets named after an instance are renamed before their parasitics are
# read. In SPEF an instance and a net share one name map, so the timer
# could not place such a net's inner nodes (STA-1652): run top-19's first
# round read the route stage's SPEF with over 1,000 such nodes on the scan
# enable and ready trees, dropped their coupling capacitance, and repaired
# those nets on wires lighter than their own. The stage's SPEF is read
# from a copy with the same nets renamed (spef_rename.py; rename_apart
# is in eco_route.tcl). Extracting again here instead broke the round's
# route: run top-20's first try extracted before the incremental route,
# whose first iteration ended with 4,945,559 violations and pins not
# reached on nets that the round had not touched, and the router then
# crashed (checkConnectivity, signal 11).
set renamed [rename_apart]
if {$renamed > 0} {
  set spef $build/$from.renamed.spef
  puts [exec python3 flow/ddu_top/spef_rename.py $build/$from.spef $spef]
  puts "eco: $renamed nets renamed apart from their driving instances"
} else {
  set spef $build/$from.spef
  puts "eco: no net shares its name with an instance"
}

# The incremental global route starts ahead of the estimates. Started
# after them, it had the repair time each changed net on its global
# route, which a routed net read from its wires does not have: run
# top-17's second round stopped in repair_timing with GRT-0703.
source flow/ddu_top/route_layers.tcl
global_route -start_incremental

# Placement estimates first, then the extracted wires over them. A routed
# net keeps its extracted parasitics until the repair changes it, and the
# nets that the repair changes or creates get estimates again. Without the
# estimates they counted with no wire at all (EST-0027): run top-17's first
# round read +12.7 ps on its own terms and -30.2 ps once routed.
set_wire_estimates
estimate_parasitics -placement

# The SDC takes the port budgets' reference register from the clock
# arrivals as they stand when it is read, so the extracted wires are read
# before it and again after it, as in sign-off. Read only after the SDC,
# they gave round 3's final top a reference 21.8 ps early, and the
# m_axis_tready paths read that much better than in sign-off. ASAP7 has
# one set of extraction rules, so both corners read the same file.
foreach corner {SS FF} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
read_sdc constraints/ddu_top.func.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} { read_spef -corner $corner $spef }

report_worst_slack -max
report_worst_slack -min

# Worst setup in the functional mode (scan_en and test_mode low) and worst
# hold, after each step of the round
proc step_slacks {step} {
  set controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $controls
  set setup [sta::worst_slack -max]
  unset_case_analysis $controls
  puts [format "eco: after %s: functional setup %.1f ps, hold %.1f ps" $step $setup [sta::worst_slack -min]]
}

# Pins of every net and place of every cell, to find what the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach pin [$net getITerms] { lappend names [[$pin getInst] getName]/[[$pin getMTerm] getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# A resized cell keeps its place and pin names but not its pin shapes, so
# its footprint counts with its place. LVT and SLVT twins differ only in
# their implant layers, so a Vt swap keeps its wires.
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {![info exists footprints($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach term [$master getMTerms] {
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          lappend shapes [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    set footprints($name) $shapes
  }
  return $footprints($name)
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [footprint [$inst getMaster]]]
  }
  return $places
}

set pins_before   [net_pins]
set places_before [cell_places]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew. Run top-15's first ECO round put a BUFx4f behind the driver of
# each net that missed on the extracted wires, which left the long wire
# behind a weaker buffer: its final report read 1,739 ps on the net of
# the constant lane bits, which runs to the east edge, and 486 ps behind a
# BUFx10 (limit 320 ps). repair_design on the extracted wires does better
# (it warns EST-0027 and takes the wire load model for the nets that it
# creates): on that final database it left 29 of 204 misses, against 201
# on placement estimates, whose wires are shorter than the routed ones.
proc slew_misses {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  return [llength [regexp -all -inline -line {\(VIOLATED\)$} [utl::teeStringEnd]]]
}
puts "eco: [slew_misses] pins miss slew on the extracted wires"
source flow/ddu_top/tie_split.tcl
puts "eco: [split_tie_nets] tie cells placed, one for each load of a constant net that misses slew"
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 80
puts "eco: [slew_misses] pins miss slew after repair_design"
source flow/ddu_top/wire_split.tcl
puts "eco: [split_slow_nets] buffers on routed wires that miss slew"
puts "eco: [slew_misses] pins miss slew after the wire split, new nets on estimates"

# Clock pins, ahead of the timing repair, so that setup and hold are
# repaired on the clock as it will be routed. Run top-19's round sized two
# clock drivers up after its hold repair, and its routed hold read
# -25.8 ps where the repair had left +5.1 ps. Sign-off holds the slew at
# every clock pin to 60 ps at TT,
# which these nets reach at about 78 ps at SS (1.27 to 1.31 times TT on
# run top-19's tree stage). The driver of each clock pin over 70 ps at SS
# goes one size up. Run top-17 missed on 11 pins at TT (63.5 ps).
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_drivers {}
foreach pin [concat [all_registers -clock_pins] [get_pins {u_slice_*/core_clk u_slice_*/cfg_clk}]] {
  if {[get_property $pin slew_max] <= 70.0} { continue }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  dict set clock_drivers [get_full_name [get_cells -of_objects $driver]] [get_property $pin slew_max]
}
dict for {name slew} $clock_drivers {
  set cell [get_cells $name]
  set index [lsearch $clock_sizes [get_property $cell ref_name]]
  if {$index < 0 || $index == [llength $clock_sizes] - 1} {
    puts "eco: clock driver $name ([get_property $cell ref_name]) left as it is, [format %.1f $slew] ps at SS"
    continue
  }
  replace_cell $cell [lindex $clock_sizes [expr {$index + 1}]]
  puts "eco: clock driver $name up to [lindex $clock_sizes [expr {$index + 1}]], [format %.1f $slew] ps at SS before"
}

step_slacks "the slew and clock repairs"


# Setup on the extracted wires, with scan_en and test_mode low as in the
# functional mode (see the global route stage), then hold with the delay
# cells. The nets that repair creates or changes count on placement
# estimates, which are shorter than their routed wires, so setup is
# repaired to a margin. The repair runs with CRPR off, as after the tree,
# which adds up to 36 ps of pessimism. Run top-19's round repaired to 5 ps
# (+31.5 ps with CRPR) and its routed top read -31.1 ps: the crossbar's
# long key nets to the queues, rerouted where a load was resized, read up
# to 60 ps worse than their old wires. The margin is 15 ps.
set test_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_controls
# Delay cells shared by several endpoints on failing setup paths become
# buffers first (eco_hold.tcl); the hold repair below puts back what each
# hold endpoint needs on its own branch. On run top-26's global route
# (estimates, CRPR on) this changed four cells on the m_axis_tready paths
# and took functional setup from -87.3 to -26.2 ps; hold read -22.1 ps
# after it, ahead of that repair.
puts "eco: [llength [unshare_delay_cells 2000]] shared delay cells on failing setup paths became buffers"
puts "eco: functional setup before repair [format %.1f [sta::worst_slack -max]] ps"
# Buffer removal is left out. Run top-19's round stopped at the repair's
# first move with GRT-0703, and removal is the first move tried. It joins
# two routed nets, whose global routes then miss the joined pins.
sta::set_crpr_enabled 0
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin 15 -max_utilization 80
sta::set_crpr_enabled 1
puts "eco: functional setup after repair [format %.1f [sta::worst_slack -max]] ps, new nets on estimates"
unset_case_analysis $test_controls
# Hold with delay cells on the extracted wires, the new nets on
# estimates: each endpoint below 5 ps gets its chain at the first pin of
# its hold path, from the endpoint back, whose setup slack keeps 25 ps
# after it (eco_hold.tcl), in two passes. repair_timing -hold is left
# out: on run top-20's round it put its delay on the m_axis_tready input
# ahead of the port's fanout tree and took functional setup from +25.7 to
# -47.6 ps. An endpoint that no pin of its path has room for stays, and
# the round lists it.
allow_delay_cells
foreach pass {1 2} {
  lassign [eco_branch_hold [hold_endpoints] 5.0 25.0] cells left
  puts "eco: hold pass $pass, $cells delay cells, [llength $left] endpoints without room: $left"
}
step_slacks "the setup and hold repairs"

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $places_before $name] 2] eq [footprint [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
step_slacks "legalization"

# Wires of every net whose pins changed or moved are routed again
set touched 0
set pins_after [net_pins]
set places_after [cell_places]
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  foreach pin [$net getITerms] {
    set inst [[$pin getInst] getName]
    if {![dict exists $places_before $inst] || [dict get $places_before $inst] ne [dict get $places_after $inst]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: wires of $touched nets destroyed"

# Long nets that the round changed are globally routed on M4 to M7 (the
# clock's layers), short ones on M2 to M7 as before. The incremental global
# route lays the parts of a net that it routes again mostly on M2 and M3,
# where the route stage had laid them on M4 and M5: run top-20's rounds
# laid the crossbar's key nets again so wherever a load had been resized,
# and their wire delay doubled (design review F17). The router gives a
# layer range of its own only to nets of the clock type that drive no
# register clock pin, so these nets take that type for the global route
# alone and are signal nets again before the detailed route, which follows
# their guides. The parts of a net that the global route keeps stay where
# they are.
proc lift_long_nets {nets min_span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lifted {}
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { continue }
    set xs {}; set ys {}
    foreach pin [$net getITerms] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { continue }
    set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    if {$span >= $min_span_um} {
      $net setSigType CLOCK
      lappend lifted $net
    }
  }
  return $lifted
}
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    lappend changed_nets $net
    continue
  }
  foreach pin [$net getITerms] {
    set inst [[$pin getInst] getName]
    if {![dict exists $places_before $inst] || [dict get $places_before $inst] ne [dict get $places_after $inst]} {
      lappend changed_nets $net
      break
    }
  }
}
set lifted [lift_long_nets $changed_nets 30.0]
puts "eco: [llength $lifted] of [llength $changed_nets] changed nets span 30 um or more and are globally routed on M4 to M7"

global_route -end_incremental
foreach net $lifted { $net setSigType SIGNAL }
global_connect

if {$route_mode eq "full"} {
  # Run top-15's ECO route stopped at pins of registers that the ECO did not
  # touch (DRT-1231), one pin an attempt, also with the nets of every cell
  # within 1 um of a new or moved one routed again. With a retry for each
  # such pin, its fourth ECO route ended with 9,490 markers that no later
  # iteration changed. Every signal net is therefore routed again from its
  # guides, as in the route stage (39 minutes at 13 threads in run top-15).
  # The wires go after the incremental global route, which would otherwise
  # route every net again.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "eco: wires of $rerouted more nets destroyed; every signal net is routed again"
} else {
  # A net that keeps its wires enters a router worker wherever a wire point
  # lies on one of its pins, and gets only the pin's access points inside
  # that worker. A wire cut at a worker edge across a wide pin (SE, SI, D)
  # therefore stops the route with DRT-1231 in the worker beside the access
  # points. The three pins at which run top-15's incremental routes stopped
  # all lay on such cuts. Worker edges follow the global-route grid, so every
  # net with a wire point on that grid inside one of its pins is routed again.
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set origin_x [lindex $grid_x 0]
  set origin_y [lindex $grid_y 0]
  set gcell_x [expr {[lindex $grid_x 1] - $origin_x}]
  set gcell_y [expr {[lindex $grid_y 1] - $origin_y}]
  set decoder [odb::dbWireDecoder]
  set cut_at_pins 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    set points {}
    $decoder begin [$net getWire]
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step != $odb::dbWireDecoder_POINT && $step != $odb::dbWireDecoder_POINT_EXT} { continue }
      lassign [$decoder getPoint] x y
      if {($x - $origin_x) % $gcell_x == 0 || ($y - $origin_y) % $gcell_y == 0} { lappend points $x $y }
    }
    set cut 0
    foreach pin [$net getITerms] {
      set box [$pin getBBox]
      foreach {x y} $points {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set cut 1 }
      }
    }
    if {$cut} {
      odb::dbWire_destroy [$net getWire]
      incr cut_at_pins
    }
  }
  puts "eco: wires of $cut_at_pins more nets destroyed, each cut on the worker grid inside a pin"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The detailed route, the marker check, the renaming and the extraction
# run in a child OpenROAD on the database written here (eco_route.tcl),
# each attempt under a time limit. Run top-26's first round went from
# 50,439 markers to 87 in 11 iterations, and then stood in its 12th
# iteration with one router worker alone on one core for over 50 minutes.
# The router repeats at a fixed thread count, so a new start would reach
# the same worker. An attempt that passes its limit is stopped, and the
# next one routes the same database with the router's nets taken in
# another order (-or_seed, -or_k), which sends it along another path.
write_db $build/${to}_unrouted.odb
set route_attempts {
  {}
  {-or_seed 7 -or_k 1}
}
set limit [expr {[info exists ::env(TOP_ECO_ROUTE_LIMIT)] ? $::env(TOP_ECO_ROUTE_LIMIT) : 5400}]
set routed 0
set attempt 0
foreach router_args $route_attempts {
  incr attempt
  puts "eco: route attempt $attempt (router options '$router_args', limit $limit s)"
  set status [catch {
    exec env TOP_ECO_ROUTE_IN=$build/${to}_unrouted.odb TOP_ECO_ROUTE_TO=$to \
      TOP_ECO_ROUTER_ARGS=$router_args TOP_ECO_ROUTE_MAIN=1 \
      timeout -k 60 $limit openroad -no_splash -no_init -threads [ord::thread_count] -exit \
      flow/ddu_top/eco_route.tcl >@ stdout 2>@ stderr
  } message options]
  if {$status == 0} { set routed 1; break }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] in {124 137}} {
    puts "eco: route attempt $attempt passed its limit of $limit s and was stopped"
    continue
  }
  error "eco: route attempt $attempt failed: $message"
}
if {!$routed} { error "eco: every route attempt passed its limit of $limit s" }
