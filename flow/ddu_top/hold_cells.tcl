# ============================================================================
# hold_cells.tcl : the delay cells that hold repair may use at the top
# ============================================================================

# The platform bars every cell whose name has "xp", which includes the kit's
# delay cells HB1xp67 to HB4xp67. Hold repair after the tree gets the LVT
# ones back; the SLVT ones stay barred, since a faster cell only adds count.
proc allow_delay_cells {} {
  foreach size {1 2 3 4} {
    unset_dont_use [get_lib_cells */HB${size}xp67_ASAP7_75t_L]
  }
}

# Delay and buffer cells that hold repair placed, by master
proc report_hold_cells {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { dict incr counts [[$inst getMaster] getName] }
  }
  dict for {master count} $counts { puts [format "hold cells: %-24s %d" $master $count] }
}

# Each endpoint below the margin at the fast corner gets a chain of HB4xp67
# at its pin, about 30 ps each at the fast corner and 55 at the slow one
# (the kit's Liberty at small load), as many as its miss needs and its setup
# slack allows. Three rounds at most, each timed again on the given
# parasitics. repair_timing then takes what is left: on 6,476 endpoints it
# took about 3 s an endpoint.
proc hold_endpoints {} {
  set pins [all_registers -edge_triggered -data_pins]
  foreach pin [get_pins -quiet -of_objects [get_cells u_slice_*] -filter "direction == input"] {
    lappend pins $pin
  }
  return $pins
}

proc insert_hold_delays {margin parasitics} {
  set stage_fast 30.0
  set stage_slow 58.0
  for {set round 0} {$round < 3} {incr round} {
    set failing 0
    set stages 0
    set capped 0
    set worst 0.0

    # Every count is taken before the first cell goes in. Read between
    # insertions, each slack waits for a timing update, which took over 30
    # minutes for the first round on run top-19's tree.
    set chains {}
    foreach pin [hold_endpoints] {
      set hold [get_property $pin slack_min]
      if {$hold eq "INF" || $hold >= $margin} { continue }
      incr failing
      set worst [expr {min($worst, $hold)}]
      set setup [get_property $pin slack_max]
      set count [expr {int(ceil(($margin - $hold) / $stage_fast))}]
      if {$setup ne "INF"} {
        set room [expr {int(floor(($setup - 40.0) / $stage_slow))}]
        if {$room < $count} { set count [expr {max(0, $room)}]; incr capped }
      }
      if {$count > 0} { lappend chains [get_full_name $pin] $count }
    }

    foreach {pin count} $chains {
      set loads [list $pin]
      for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $loads -buffer_name hold_delay]
        set loads [list [get_full_name $buffer]/A]
        incr stages
      }
    }
    puts [format "hold: round %d, %d endpoints below %.0f ps (worst %.1f ps), %d delay cells, %d held back by setup" \
      $round $failing $margin $worst $stages $capped]
    if {$stages == 0} { break }
    estimate_parasitics -$parasitics
  }
}
