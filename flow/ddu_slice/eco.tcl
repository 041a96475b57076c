# ============================================================================
# eco.tcl : hold repair on the routed slice
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl

set build $::env(SLICE_BUILD)

read_db $build/route.odb
read_timing_views {SS FF}
set_cell_choice

# ASAP7 has one set of extraction rules, so both corners read the same file.
# The SDC takes the port budgets' reference register at the mean clock
# arrival when it is read, so the parasitics are read
# before it and again after it, as sign-off does
foreach corner {SS FF} { read_spef -corner $corner $build/route.spef }
set ::clock_tree_built 1
read_sdc constraints/ddu_slice.func.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} { read_spef -corner $corner $build/route.spef }

report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]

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

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] { dict set places [$inst getName] [$inst getLocation] }
  return $places
}

set pins_before   [net_pins]
set places_before [cell_places]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental

# repair_design sees no slew miss without its own estimates, so each net
# that misses on the extracted wires gets a buffer behind its driver
utl::teeStringBegin
report_check_types -max_slew -violators
set log [utl::teeStringEnd]
set buffered {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $log] {
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {$net in $buffered} { continue }
  lappend buffered $net
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -buffer_name eco_slew_[llength $buffered]
}
puts "eco: [llength $buffered] nets buffered for slew"

repair_timing -hold -hold_margin 5 -max_utilization 70

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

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

global_route -end_incremental
global_connect

# With 63 hold buffers the incremental route stopped at the SE pin of a
# register that the ECO did not touch (DRT-1231), whose access a new
# neighbour had taken. Every signal net is therefore routed again from its
# guides, with pin access found anew, as in the top's ECO. The wires go
# after the incremental global route, which would otherwise route every net
# again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: wires of $rerouted more nets destroyed; every signal net is routed again"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route -verbose 1 -output_drc $build/reports/eco.drc.rpt

# The router ends without an error whatever markers it leaves
set report [open $build/reports/eco.drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco: $markers markers after the detailed route"
if {$markers > 0} {
  write_db $build/eco_markers.odb
  error "eco: the detailed route leaves $markers markers (reports/eco.drc.rpt)"
}
check_antennas -report_file $build/reports/eco.antenna.rpt
check_placement -verbose

write_db $build/eco.odb

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/eco.spef
