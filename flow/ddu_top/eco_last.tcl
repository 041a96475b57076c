# ============================================================================
# eco_last.tcl : last ECO round, long wide nets keep their wires
# ============================================================================

# The round is eco.tcl, with every cell on a net of eight pins or more that
# spans 60 um or more held out of its setup repair. Resizing one load of
# such a net destroys the whole net's wires, and the router then lays it
# again from its old guides, which also cover M2 and M3: run top-21's
# second round left the crossbar key net net25676 (24 loads over about
# 125 um) with 40.6 um on M2 where the route stage had 16.4 um, and its
# routed top read -1.8 ps where the round had repaired to +40.2 ps on its
# own terms (design review F17). The slew, clock and hold steps of the
# round are not held back.

proc long_net_cells {min_pins min_span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set pins [$net getITerms]
    if {[llength $pins] < $min_pins} { continue }
    set xs {}
    set ys {}
    foreach pin $pins {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    if {$span < $min_span_um} { continue }
    lappend nets $net
    foreach pin $pins { dict set cells [$pin getInst] 1 }
  }
  return [list $nets [dict keys $cells]]
}

# Register clock pins whose slew at SS exceeds 60 ps move, before the
# setup repair, to the leaf clock net of the same branch (the same clock
# gate or root above buffers and inverters alone, with as many inversions)
# whose driver lies within 25 um of the pin, whose sinks number fewer than
# 16 and reach at most 36 ps, and whose sinks' mean arrival is nearest the
# pin's own. Sign-off holds every register clock pin to 60 ps at TT. Run
# top-21's final top missed it on one pin, u_beat_merge.merged_last, at
# 63.5 ps at TT and 69.6 ps at SS, 80 um from the driver of its leaf net,
# whose other six sinks lie within 13 um of it (design review F18). On its
# wire a driver two sizes up gave 61.0 ps at TT (BUFx16f), so the pin moves
# instead: on run top-21's second round's database it moved to the leaf
# net net29588 of the same clock gate, 12.8 um away, and read 24.4 ps at SS
# with its clock 10.2 ps earlier, before the repair that follows. The
# round's reroute lays both nets again, as their pins changed.
proc clock_leaf_root {driver} {
  # Walks up from a leaf driver through buffers and inverters to the first
  # other driver or port; returns it with the number of inversions
  set iterm [sta::sta_to_db_pin $driver]
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { return [list [$inst getName] $inversions] }
    if {[string match INV* $master]} { incr inversions }
    set input ""
    foreach pin [$inst getITerms] { if {[$pin isInputSignal]} { set input $pin } }
    set net [$input getNet]
    set up ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set up $pin } }
    if {$up eq ""} { return [list [$net getName] $inversions] }
    set iterm $up
  }
  error "eco: clock path above [get_full_name $driver] is longer than 64 cells"
}
proc pin_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
proc move_slow_clock_pins {limit max_distance max_loads} {
  set nets [dict create]
  set sinks [dict create]
  set slow {}
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -of_objects $pin]
    set key [get_full_name $net]
    dict set nets $key $net
    dict lappend sinks $key $pin
    if {[get_property $pin slew_max] > $limit} { lappend slow $pin }
  }
  set moved 0
  foreach pin $slow {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    set arrival [get_property $pin arrival_max_rise]
    lassign [pin_xy $pin] px py
    set net [get_nets -of_objects $pin]
    set root [clock_leaf_root [get_pins -of_objects $net -filter "direction == output"]]
    set best {}
    dict for {key leaf} $nets {
      set loads [dict get $sinks $key]
      if {$key eq [get_full_name $net] || [llength $loads] >= $max_loads} { continue }
      set other [get_pins -quiet -of_objects $leaf -filter "direction == output"]
      if {[llength $other] != 1} { continue }
      lassign [pin_xy $other] dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$distance > $max_distance || [clock_leaf_root $other] ne $root} { continue }
      set worst 0.0
      set sum 0.0
      foreach sink $loads {
        set worst [expr {max($worst, [get_property $sink slew_max])}]
        set sum [expr {$sum + [get_property $sink arrival_max_rise]}]
      }
      if {$worst > 0.6 * $limit} { continue }
      set shift [expr {$sum / [llength $loads] - $arrival}]
      if {$best eq "" || abs($shift) < abs([lindex $best 2])} { set best [list $key $leaf $shift $distance] }
    }
    if {$best eq ""} {
      puts "eco: clock pin $name at [format %.1f $slew] ps at SS has no leaf net of its branch within $max_distance um, left as it is"
      continue
    }
    lassign $best key leaf shift distance
    disconnect_pin $net $pin
    connect_pin $leaf $pin
    incr moved
    puts [format "eco: clock pin %s at %.1f ps at SS moves from %s to %s, whose driver is %.1f um away and whose sinks arrive %.1f ps from it" $name $slew [get_full_name $net] $key $distance $shift]
  }
  return $moved
}

# Setup repair by sizing and Vt swaps alone, with the long nets' cells
# untouchable. Buffering, pin swaps and gate cloning reconnect pins, which
# the database refuses on a dont_touch cell or net, and not every move of
# the repair checks first: the first try of run top-21's third round, with
# the nets held too, stopped in gate cloning with ODB-0373.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  puts "eco: [move_slow_clock_pins 60.0 25.0 16] register clock pins over 60 ps at SS moved to a nearer leaf net"
  # The round calls the repair with scan_en and test_mode held low and
  # CRPR off, so the slacks are read as they stand (step_slacks would
  # release the case analysis)
  puts [format "eco: after the clock pin moves: setup %.1f ps, hold %.1f ps (functional, CRPR off)" [sta::worst_slack -max] [sta::worst_slack -min]]
  lassign [long_net_cells 8 60.0] nets cells
  set held {}
  foreach object $cells {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
  puts "eco: [llength $held] cells on [llength $nets] nets of 8 pins or more spanning 60 um or more are held out of the setup repair"
  eco_repair_timing {*}$args -skip_buffering -skip_pin_swap -skip_gate_cloning
  foreach object $held { $object setDoNotTouch 0 }
}

source flow/ddu_top/eco.tcl
