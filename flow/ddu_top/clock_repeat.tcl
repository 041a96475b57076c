# ============================================================================
# clock_repeat.tcl : repeaters on clock nets whose pins are slow on estimates
# ============================================================================

# The branch balance raises a late gate's clock pin up the tree and puts
# delay stages at the gate, so the first stage of a chain can hang on a net
# of the tree builder whose driver stands far away (design review F15). Run
# top-24's tree left 28 such stage inputs on one builder net, 100 to 165 um
# from its BUFx12: 317 ps of slew at SS on placement estimates, 627 ps on
# the global route's and 553 ps routed. The global route's hold repair saw
# those gates' registers about 135 ps late and put 9,784 delay cells in
# their paths, which setup then had to carry once the ECO had mended the
# nets. Each clock net's pins that miss the bound on estimates get a chain
# of BUFx12f from the driver for each 60 um square in which they lie, the
# last repeater at the middle of the square's pins, so that the estimates,
# the global route and the routed wires see nearly the same clock.
# Needs wire_split.tcl (repeat_towards, pin_place).

# The STA pin of a database pin; the database keeps the escaped name,
# which get_pins takes as it is
proc clock_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "clock repeat: no pin named $name" }
  return $pin
}

proc slow_clock_pins {bound} {
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]] > 0} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} { continue }
      set pin [clock_sta_pin $iterm]
      if {[get_property $pin slew_max] > $bound} { dict lappend misses [$net getName] $iterm }
    }
  }
  return $misses
}

# Returns the repeaters inserted
proc repeat_slow_clock_pins {bound square_um} {
  set square [expr {int($square_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set inserted 0
  set nets 0
  dict for {name iterms} [slow_clock_pins $bound] {
    set net [[ord::get_db_block] findNet $name]
    set driver_place [pin_place [$net getFirstOutput]]
    set groups {}
    foreach iterm $iterms {
      lassign [pin_place $iterm] x y
      dict lappend groups [list [expr {$x / $square}] [expr {$y / $square}]] $iterm
    }
    dict for {key group} $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [pin_place $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set target [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set loads [lmap iterm $group {clock_sta_pin $iterm}]
      incr inserted [repeat_towards $driver_place $target $loads 0 BUFx12f_ASAP7_75t_L 55000 clock_repeater]
    }
    puts [format "clock repeat: %s, %d pins over %.0f ps in %d squares" $name [llength $iterms] $bound [dict size $groups]]
    incr nets
  }
  puts "clock repeat: $inserted repeaters on $nets nets"
  return $inserted
}
