# ============================================================================
# clock_balance.tcl : clock branch balancing after the tree builder
# ============================================================================

# The tree builder hangs each clock gate on the tree like a register, so the
# gate's own subtree comes on top of it and gated branches arrive late. A
# branch is a group of register clock pins that one change moves together:
# the registers behind one gate, those on one leaf net, or one register.
# Early branches get delay stages at their input, and late gates and
# registers move up the tree, in rounds, until every branch mean lies
# within half the skew target of the target or the rounds run out.

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# Arrival spread over clock pins: lowest, highest and their difference
proc arrival_spread {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [list [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Gate branch of a register: the nearest clock gate above it, or its leaf net
proc clock_branch {pin} {
  set net [get_nets -of_objects $pin]
  set leaf [get_full_name $net]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { break }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} { return [list gate [get_full_name $cell]/CLK] }
    set input [get_pins -quiet [get_full_name $cell]/A]
    if {$input eq ""} { break }
    set net [get_nets -of_objects $input]
  }
  return [list leaf $leaf]
}

# Branches by kind: gate (gate or leaf net), leaf (leaf net) or pin (each
# register alone)
proc clock_branches {pins kind} {
  set branches {}
  foreach pin $pins {
    switch $kind {
      gate    { dict lappend branches [clock_branch $pin] $pin }
      leaf    { dict lappend branches [list leaf [get_full_name [get_nets -of_objects $pin]]] $pin }
      pin     { dict lappend branches [list pin [get_full_name $pin]] $pin }
      default { error "clock_branches: unknown kind $kind" }
    }
  }
  return $branches
}

# The arrival below which the quantile of the pins lies, taking each
# branch at its mean
proc branch_quantile {branches quantile} {
  set rows {}
  set total 0
  dict for {key pins} $branches {
    lappend rows [list [mean_arrival $pins] [llength $pins]]
    incr total [llength $pins]
  }
  set count 0
  foreach row [lsort -real -index 0 $rows] {
    lassign $row target size
    incr count $size
    if {$count >= $quantile * $total} { break }
  }
  return $target
}

# Move a cell's clock pin up the tree by the given levels, never above a
# buffer named clock_*. Returns the levels moved.
proc raise_clock_pin {name levels} {
  set cell [string range $name 0 [string last / $name]-1]
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $cell]] }
  if {$inst eq "NULL"} { error "raise_clock_pin: no instance for $name" }
  set pin [$inst findITerm CLK]
  set raised 0
  for {set level 0} {$level < $levels} {incr level} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} { break }
    set above [[$inst findITerm A] getNet]
    $pin disconnect
    $pin connect $above
    incr raised
  }
  return $raised
}

# Balance branches to a target arrival. Returns the stages inserted.
proc balance_branches {branches target skew_target {rounds 4} {buffer_name clock_balance}} {
  set pin_count 0
  dict for {key pins} $branches { incr pin_count [llength $pins] }
  puts [format "balance: %d clock pins in %d branches, mean arrival %.1f ps, target %.1f ps" \
    $pin_count [dict size $branches] [mean_arrival [concat {*}[dict values $branches]]] $target]

  set stage_delay 20.0
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set worst 0.0
    dict for {key pins} $branches {
      set worst [expr {max($worst, abs([mean_arrival $pins] - $target))}]
    }
    puts [format "balance: round %d, worst branch mean %.1f ps from the target" $round $worst]
    if {$worst <= $skew_target / 2.0} { break }

    set added {}
    set late {}
    set inserted 0
    dict for {key pins} $branches {
      set before [mean_arrival $pins]
      set stages [expr {int(round(($target - $before) / $stage_delay))}]
      lassign $key kind name
      if {$stages <= -1 && $kind ne "leaf"} { lappend late $name [expr {-$stages}] }
      if {$stages < 1} { continue }

      # A stage on one pin needs no net
      if {$kind eq "leaf"} {
        set loads [lmap pin $pins {get_full_name $pin}]
        set options [list -net $name]
      } else {
        set loads [list $name]
        set options {}
      }
      for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L {*}$options -load_pins $loads \
          -buffer_name $buffer_name]
        set loads [list [get_full_name $buffer]/A]
        set options {}
        incr inserted
      }
      dict set added $key [list $stages $before]
    }

    set raised 0
    foreach {name levels} $late { incr raised [raise_clock_pin $name $levels] }

    estimate_parasitics -placement
    set measured 0.0
    set count 0
    dict for {key entry} $added {
      lassign $entry stages before
      set measured [expr {$measured + ([mean_arrival [dict get $branches $key]] - $before) / $stages}]
      incr count
    }
    if {$count} { set stage_delay [expr {$measured / $count}] }
    incr total $inserted
    puts [format "balance: round %d, %d stages, %d levels raised, %.1f ps a stage, mean arrival %.1f ps" \
      $round $inserted $raised $stage_delay [mean_arrival [concat {*}[dict values $branches]]]]
  }
  return $total
}
