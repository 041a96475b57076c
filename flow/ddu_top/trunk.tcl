# ============================================================================
# trunk.tcl : repeaters on the long wires of the slices' clock branches
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/ddu_top/slice_views.tcl

set build $::env(TOP_BUILD)

read_db $build/cts.odb
read_top_timing {SS FF}
set_wire_estimates
set_cell_choice
source flow/ddu_top/route_layers.tcl
estimate_parasitics -placement

# The SDC takes the port budgets' reference register at the mean clock
# arrival when it is read, so the wires are estimated first (sign-off reads
# its parasitics before the SDC; read the other way, run top-16's final top
# read 21.7 ps better at m_axis_tready than sign-off)
set ::clock_tree_built 1
read_sdc constraints/ddu_top.func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# The tree stage's H along the spine has one buffer at its head, one trunk
# buffer for each half and one column buffer for each pair of slices, and
# the wires between them run up to 190 um. With the wires of a global route
# the trunk buffer of the core_clk H took 261 ps at the slow corner (214 at
# the fast one), against about 60 ps on the stage's estimates, because the
# router brought the far end down to M2 to M4 in the crowded spine. The
# slices' core_clk pins then came 196 ps after the registers they were
# balanced with (736 ps against 540), which gave -166.9 ps of setup and
# -109.1 ps of hold at the slices' ports (top-13, run 1). Each wire of the
# slices' branches, on both clocks, gets a BUFx12f at least every 50 um on
# the straight line from its driver to each load.
set span 50.0

proc xy_of {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set branch_drivers {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_slice_(feed|head|trunk|column)} [$inst getName]]} { lappend branch_drivers $inst }
}

set repeaters 0
foreach driver $branch_drivers {
  set net [[$driver findITerm Y] getNet]
  lassign [xy_of [$driver findITerm Y]] x0 y0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} { continue }
    lassign [xy_of $load] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil($length / $span)) - 1}]
    if {$count < 1} { continue }
    # From the load back towards the driver, so that each new repeater
    # drives the one placed before it
    set pins [list [[$load getInst] getName]/[[$load getMTerm] getName]]
    for {set index $count} {$index >= 1} {incr index -1} {
      set fraction [expr {double($index) / ($count + 1)}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] -load_pins $pins \
        -location [list $x $y] -buffer_name clock_slice_repeater -net_name clock_slice_repeater_net]
      set pins [list [get_full_name $buffer]/A]
      incr repeaters
    }
  }
}
puts "trunk: $repeaters repeaters on the slices' clock branches"

# ----------------------------------------------------------------------------
# Balance against the slices' own trees again
# ----------------------------------------------------------------------------

# As in the tree stage: the mean of the slice Liberty's shortest and longest
# core_clk tree paths at the slow corner is added to the arrival at the
# slice pins and set against the mean arrival at the top's registers. The
# delay stages that the tree stage put ahead of the slices' H are taken out
# one at a time while the slices are late by more than half a stage, and
# more are added while they are early by more than that.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc liberty_tree_path {file pin kind} {
  set source [open $file]
  set text [read $source]
  close $source
  set start [string first "pin(\"$pin\")" $text]
  set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value
  return $value
}
set slice_tree [expr {([liberty_tree_path $::env(SLICE_LIB_SS) core_clk min] +
                       [liberty_tree_path $::env(SLICE_LIB_SS) core_clk max]) / 2}]

set register_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![regexp {^u_slice_\d+/} [get_full_name $pin]]} { lappend register_pins $pin }
}
set slice_pins [get_pins u_slice_*/core_clk]

# The delay stages in order from the root: each drives the next, the last
# drives the H's head
proc delay_stages {} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_slice_delay* [$inst getName]]} { lappend stages $inst }
  }
  return $stages
}

proc remove_stage {inst} {
  set in  [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach pin [$out getITerms] {
    if {[$pin getInst] eq $inst} { continue }
    $pin disconnect
    $pin connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

estimate_parasitics -placement
set stage_delay 26.0
for {set round 0} {$round < 8} {incr round} {
  set registers [mean_arrival $register_pins]
  set slices_late [expr {[mean_arrival $slice_pins] + $slice_tree}]
  set error [expr {$slices_late - $registers}]
  puts [format "trunk: balance round %d, top registers %.1f ps, slice registers %.1f ps, difference %+.1f ps, %d delay stages" \
    $round $registers $slices_late $error [llength [delay_stages]]]
  if {abs($error) <= $stage_delay / 2} { break }
  if {$error > 0} {
    set stages [delay_stages]
    if {![llength $stages]} { puts "trunk: no delay stage left to take out"; break }
    # Any stage of the chain will do: each has one load
    remove_stage [lindex $stages 0]
  } else {
    # A stage more goes ahead of any stage of the chain
    set stages [delay_stages]
    if {![llength $stages]} { puts "trunk: no delay stage to add one to"; break }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [[lindex $stages 0] getName]/A] \
      -buffer_name clock_slice_delay
  }
  estimate_parasitics -placement
}

report_clock_latency -include_internal_latency -digits 1 -scenes SS
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
check_supplies

write_db $build/trunk.odb
