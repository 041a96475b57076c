# ============================================================================
# checks.tcl : stage gates on constraints, macros and supplies
# ============================================================================

# Each gate stops the stage with an error, so make stops the flow there.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read an SDC and fail on any warning it raises, such as a name that matches
# nothing, which the timer otherwise only reports.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} { error "$file: $message" }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "$file: [llength $warnings] warnings: [join $warnings {; }]"
  }
}

# Every endpoint constrained, every input and output with a delay, one clock
# per register, no loop
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} { error "check_setup: [lindex [split $log \n] 0] ([llength [split $log \n]] lines)" }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every block placed and fixed, inside the core, on the manufacturing grid
# and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  if {![llength $macros]} { error "check_macros: no macro in the design" }

  set faults {}
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set inst [lindex $macros $i]
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach other [lrange $macros [expr {$i + 1}] end] {
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
          [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} { error "check_macros: [join $faults {; }]" }
  return [llength $macros]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin on a net of its kind, and each supply net a connected grid.
# Before legalisation, cells off their rows are left to the first check.
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "check_supplies: [llength $open] supply pins unconnected: [lrange $open 0 4]"
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
      error "check_supplies: [$net getName]: $message"
    }
  }
}
