# ============================================================================
# ddu_ingress_queue_equiv.tcl : ingress queue equal to its reference
# ============================================================================

# Registers and clock gates are turned into ports on both sides and matched
# by name, so the proof holds for every state, reachable or not. A renamed
# register therefore fails until the reference is brought along.

set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set gate    [file normalize [setting EQUIV_GATE [file join $root rtl ddu_ingress_queue.sv]]]
set out     [file normalize [setting EQUIV_OUT [file join $root build equiv manual]]]
set timeout [setting EQUIV_TIMEOUT 600]

set stub      [file join $here clock_gate_stub.v]
set reference [file join $here ddu_ingress_queue_reference.sv]
set common    [list [file join $root rtl ddu_pkg.sv] \
                    [file join $root rtl ddu_clock_gate.sv] \
                    [file join $root rtl ddu_hash.sv]]
set icg       ICGx1_ASAP7_75t_L

file mkdir $out
set summary_file [file join $out summary.txt]
file delete -force $summary_file [file join $out equiv_status.txt] [file join $out sat.txt]
set summary {}

proc report {line} {
  global summary summary_file
  lappend summary $line
  puts $line
  set handle [open $summary_file a]
  puts $handle $line
  close $handle
}

proc stop {message} {
  report "equiv: ERROR $message"
  report "equiv: FAIL"
  exit 1
}

if {![string is integer -strict $timeout] || $timeout <= 0} {
  stop "EQUIV_TIMEOUT is not a positive number of seconds: $timeout"
}
foreach file [concat [list $stub $reference $gate] $common] {
  if {![file isfile $file]} {
    stop "missing file $file"
  }
}

# Number of objects in a selection, from the log line of select -count
proc count {selection} {
  global out
  set file [file join $out count.txt]
  yosys tee -q -o $file select -count {*}$selection
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  if {![regexp {(\d+) objects} $text -> number]} {
    stop "no count for selection $selection"
  }
  return $number
}

# ----------------------------------------------------------------------------
# Read both designs
# ----------------------------------------------------------------------------

# Each design is elaborated on its own, flattened and stashed under its role
proc read_design {file top role} {
  global stub common
  yosys design -reset
  yosys read_verilog -lib $stub
  yosys read_slang {*}$common $file --top $top
  yosys hierarchy -check -top $top
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys rename $top $role
  yosys design -stash $role
}

if {[catch {
  read_design $reference ddu_ingress_queue_reference gold
  read_design $gate ddu_ingress_queue gate
  yosys design -reset
  yosys design -copy-from gold -as gold gold
  yosys design -copy-from gate -as gate gate
  yosys read_verilog -lib $stub
} error]} {
  stop "the designs could not be read ($error), see the log"
}

# ----------------------------------------------------------------------------
# Registers and clock gates to ports
# ----------------------------------------------------------------------------

# After proc every register is a plain $dff: the queue has synchronous
# resets only, and its enables are muxes or gated clocks. Anything else with
# state, or any instance left after the clock gates, would escape the
# everting below, so it stops the check.
set counts {}
foreach role {gold gate} {
  set registers [count "$role/t:\$dff"]
  set gates     [count "$role/t:$icg"]
  set stateful  [count "$role/t:\$*ff* $role/t:\$*latch* %u $role/t:\$mem* %u $role/t:\$_* %u $role/t:\$dff %d"]
  set instances [count "$role/t:* $role/t:\$* %d $role/t:$icg %d"]
  if {$registers == 0 || $gates == 0} {
    stop "$role has $registers registers and $gates clock gates, nothing to compare"
  }
  if {$stateful != 0 || $instances != 0} {
    stop "$role holds $stateful state cells other than \$dff and $instances other instances"
  }
  lappend counts "$role $registers registers, $gates clock gates"
}

if {[catch {
  yosys expose -evert-dff gold/t:\$dff gate/t:\$dff
  yosys expose -evert gold/t:$icg gate/t:$icg
  yosys opt_clean
  yosys select -assert-none gold/t:* gold/t:\$* %d gate/t:* gate/t:\$* %d
  yosys select -assert-none gold/t:\$*ff* gate/t:\$*ff*
  yosys design -save everted
} error]} {
  stop "registers and clock gates could not be turned into ports ($error)"
}
set ports "[count gold/i:*] inputs and [count gold/o:*] outputs"

# ----------------------------------------------------------------------------
# Proof 1: matched points
# ----------------------------------------------------------------------------

set proof1 FAIL
set detail1 "did not finish"
if {[catch {
  yosys equiv_make gold gate equiv
  yosys hierarchy -top equiv
  yosys equiv_simple
  set file [file join $out equiv_status.txt]
  yosys tee -q -o $file equiv_status
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp {Found (\d+) \$equiv cells} $text -> total]} {
    if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $text -> proven unproven]} {
      set proven $total
      set unproven 0
    }
    set detail1 "$proven of $total points proven"
    if {$total > 0 && $unproven == 0} {
      yosys equiv_status -assert
      set proof1 PASS
    }
  } else {
    set detail1 "no \$equiv points"
  }
} error]} {
  append detail1 " ($error)"
}
report "equiv: proof 1 equiv_simple $proof1: $detail1"

# ----------------------------------------------------------------------------
# Proof 2: miter of all outputs
# ----------------------------------------------------------------------------

set proof2 FAIL
set detail2 "did not finish"
if {[catch {
  yosys design -load everted
  yosys miter -equiv -flatten -make_assert gold gate miter
  yosys hierarchy -top miter
  set asserts [count "miter/t:\$assert"]
  set detail2 "SAT over $ports"
  # Without -verify, since a failed -verify ends the process before the
  # result is written; the result is read from the solver's own lines
  set file [file join $out sat.txt]
  yosys tee -o $file sat -prove-asserts -show-ports -timeout $timeout miter
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[string match "*TIMEOUT*" $text]} {
    set detail2 "time-out after $timeout s, $detail2"
  } elseif {[string match "*model found: FAIL*" $text]} {
    set detail2 "counterexample found, $detail2, see $file"
  } elseif {$asserts > 0 && [string match "*SAT proof finished - no model found: SUCCESS!*" $text]} {
    set proof2 PASS
    set detail2 "all outputs equal, $detail2"
  } else {
    set detail2 "no result from the solver, $detail2, see $file"
  }
} error]} {
  append detail2 " ($error)"
}
report "equiv: proof 2 miter sat $proof2: $detail2"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

report "equiv: [join $counts {; }]"
if {$proof1 eq "PASS" && $proof2 eq "PASS"} {
  report "equiv: PASS"
  exit 0
}
report "equiv: FAIL"
exit 1
