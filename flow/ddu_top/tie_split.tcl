# ============================================================================
# tie_split.tcl : one tie cell for each load of a constant net that misses slew
# ============================================================================

# A constant net that runs far, such as the 32 zero bits of the output
# lanes with their east-edge ports, misses the slew limit behind its one tie
# cell, and repair_design leaves it alone (run top-15: 1.71 ns after two
# ECO rounds). Each of its loads gets a tie cell of its own at its place;
# a buffer between the tie and the loads goes too.

# Nets behind the pins that miss slew on the present parasitics
proc slew_miss_nets {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set log [utl::teeStringEnd]
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $log] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} { set sta_pin [get_ports -quiet $pin] }
    if {$sta_pin eq ""} { error "tie split: no pin or port named $pin" }
    set net [get_nets -of_objects $sta_pin]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ni $nets} { lappend nets $db_net }
  }
  return $nets
}

# The output pin that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_tie {inst} { return [regexp {^TIE(HI|LO)x} [[$inst getMaster] getName]] }

# Returns the number of tie cells placed
proc split_tie_nets {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set placed 0
  foreach net [slew_miss_nets] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { continue }
    set buffer NULL
    set tie [$driver getInst]
    if {![is_tie $tie]} {
      # a buffer whose input comes from a tie cell
      if {![regexp {^BUF} [[$tie getMaster] getName]]} { continue }
      set input NULL
      foreach iterm [$tie getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} { continue }
      set source [net_driver [$input getNet]]
      if {$source eq "NULL" || ![is_tie [$source getInst]]} { continue }
      set buffer $tie
      set tie [$source getInst]
    }
    set master [$tie getMaster]
    set output [[lindex [$master getMTerms] 0] getName]
    foreach mterm [$master getMTerms] { if {[$mterm getSigType] eq "SIGNAL"} { set output [$mterm getName] } }
    # each load of the constant net, a pin of a cell or a port
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} { lappend loads [list iterm $iterm] }
    }
    foreach bterm [$net getBTerms] { lappend loads [list bterm $bterm] }
    foreach load $loads {
      lassign $load kind term
      if {$kind eq "iterm"} {
        set box [[$term getInst] getBBox]
      } else {
        set box [$term getBBox]
      }
      # at the load, inside the core; detailed placement legalizes it
      set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
      set y [expr {max([$core yMin], min([$core yMax] - 2000, [$box yMin]))}]
      incr placed
      set cell [odb::dbInst_create $block $master eco_tie_$placed]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block eco_tie_net_$placed]
      [$cell findITerm $output] connect $tie_net
      $term disconnect
      $term connect $tie_net
    }
    puts "tie split: [llength $loads] loads of [$net getName] each get a [$master getName] of their own"
    # the old tie cell and buffer keep no load
    if {$buffer ne "NULL"} {
      set input_net NULL
      foreach iterm [$buffer getITerms] { if {[$iterm isInputSignal]} { set input_net [$iterm getNet] } }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $input_net
    }
    if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  return $placed
}
