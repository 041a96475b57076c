# ============================================================================
# cts.tcl : clock trees, timing repair after the tree
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/clock_balance.tcl

set build $::env(SLICE_BUILD)

read_db $build/place.odb
read_timing_views {SS FF}
read_sdc constraints/ddu_slice.func.sdc
set_wire_estimates
set_cell_choice
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder would put the bank SRAMs on a macro tree of their own,
# balanced apart from the registers. Their clock pins leave the net here and
# join the register tree's nearest leaf net afterwards.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm clk]
  lappend banks $pin [[$pin getNet] getName]
  $pin disconnect
}

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# Leaf nets of a clock, found by walking the tree's buffers from the root
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set below {}
    set sinks 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} { continue }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] && [string match clk* [$inst getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend below [$out getNet] }
      } else {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
    lappend nets {*}$below
  }
  return $leaves
}

foreach {pin root} $banks {
  set leaves [clock_leaves [$block findNet $root]]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} { continue }
      lassign [$candidate getAvgXY] found cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $pin connect $best
  puts [format "cts: %s on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The 36 clock gates spread the core clock's arrivals over 81 ps at SS,
# which cost 2,658 hold buffers. Branches are balanced to a skew target of
# 40 ps over the registers and banks.
set skew_target 40.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
lassign [arrival_spread $register_pins] early late spread
puts [format "cts: core_clk at %d pins from %.1f to %.1f ps, spread %.1f ps before balancing" \
  [llength $register_pins] $early $late $spread]
set branches [clock_branches $register_pins gate]
set stages [balance_branches $branches [branch_quantile $branches 0.9] $skew_target]
lassign [arrival_spread $register_pins] early late spread
puts [format "cts: %d balance stages, core_clk from %.1f to %.1f ps, spread %.1f ps (target %.1f ps)" \
  $stages $early $late $spread $skew_target]

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, so the
# SDC is read again once the tree exists, and after its wires are estimated
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/ddu_slice.func.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

repair_timing -setup -skip_last_gasp -max_utilization 70

# Hold at every corner, with margin for the top's flat timing. The fast
# corner binds, and the bank inputs need about 50 ps at each corner.
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 30
puts "cts: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] hold buffers at a skew target of $skew_target ps"

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
check_constrained
check_macros
check_supplies

write_db $build/cts.odb
