# ============================================================================
# eco_route.tcl : detailed route of one ECO round, its checks and extraction
# ============================================================================
#
# eco.tcl sources this file for its procedures, and starts it as a child
# OpenROAD, under a time limit, for the route of each round (with
# TOP_ECO_ROUTE_MAIN set): the child reads the database that the round
# wrote ahead of its route (TOP_ECO_ROUTE_IN), routes it with the router
# options of its attempt (TOP_ECO_ROUTER_ARGS), and writes the round's
# database and SPEF (TOP_ECO_ROUTE_TO).

# Nets named after an instance get the suffix _net. In SPEF an instance and
# a net share one name map, so the timer could not place such a net's inner
# nodes (STA-1652): run top-19's first round read the route stage's SPEF
# with over 1,000 such nodes on the scan enable and ready trees, dropped
# their coupling capacitance, and repaired those nets on wires lighter than
# their own.
proc rename_apart {} {
  set renamed 0
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL" && [$block findNet ${name}_net] eq "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  return $renamed
}

proc count_markers {report_file} {
  set report [open $report_file]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $markers
}

# Should the router stop with DRT-1231 at a pin of a cell that the ECO did
# not touch, that pin's net loses its wires too and the route runs again,
# at most eight times.
proc eco_detailed_route {build to router_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -verbose 1 {*}$router_args \
      -output_drc $build/reports/$to.drc.rpt} message]
    set log [utl::teeStringEnd]
    if {!$failed} { return }
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
      error "eco: detailed route failed: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "eco: DRT-1231 names $inst_name, which is not in the block" }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: DRT-1231 at $inst_name/$pin_name, whose net has no wires to remove"
    }
    puts "eco: route stopped at $inst_name/$pin_name (DRT-1231); wires of [$net getName] destroyed"
    odb::dbWire_destroy [$net getWire]
  }
  error "eco: detailed route stopped with DRT-1231 eight times"
}

if {[info exists ::env(TOP_ECO_ROUTE_MAIN)]} {
  set build $::env(TOP_BUILD)
  set to    $::env(TOP_ECO_ROUTE_TO)
  read_db $::env(TOP_ECO_ROUTE_IN)
  source flow/ddu_top/route_layers.tcl

  eco_detailed_route $build $to $::env(TOP_ECO_ROUTER_ARGS)

  # The router ends without an error whatever markers it leaves: run
  # top-15's fourth ECO (nets beside changed cells only) ended with 9,490
  # markers that did not change from its fourth iteration to its 64th. A
  # route with markers keeps its database as <round>_markers.odb and stops
  # the stage.
  set markers [count_markers $build/reports/$to.drc.rpt]
  puts "eco: $markers markers after the detailed route"
  if {$markers > 0} {
    write_db $build/${to}_markers.odb
    error "eco: the detailed route leaves $markers markers (reports/$to.drc.rpt)"
  }
  check_antennas -report_file $build/reports/$to.antenna.rpt
  check_placement -verbose

  # Nets that the round created under an instance's name are renamed
  # ahead of the extraction, as the round's first step did for the stage
  # before it.
  puts "eco: [rename_apart] nets renamed apart from their driving instances"

  write_db $build/$to.odb

  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $build/$to.spef
}
