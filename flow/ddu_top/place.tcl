# ============================================================================
# place.tcl : scan, placement and repair of the top logic
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/ddu_top/slice_views.tcl
source flow/ddu_top/pin_bands.tcl
source flow/ddu_top/fanout_tree.tcl

set build $::env(TOP_BUILD)

read_db $build/pdn.odb
read_top_timing {SS FF}
read_constraints constraints/ddu_top.func.sdc
set_wire_estimates
set_cell_choice

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Layers, and capacities for the placer's congestion estimate
source flow/ddu_top/route_layers.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set swapped [scan_swap scan_en]
puts "place: $swapped flops swapped to SDFH"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Synthesis buffers go, so that repair buffers by placed wire length
remove_buffers

global_placement -skip_io -density $::env(TOP_DENSITY) -pad_left 1 -pad_right 1

# Pins again, now that the logic behind them has a place. The regions are
# the floorplan's: the spine's west and east ends and the south row's wide
# gap, found from the slices.
proc slice_box {index} {
  global block dbu
  set box [[$block findInst u_slice_$index] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
set row_halo   2.0
set spine_low  [expr {[lindex [slice_box 0] 3] + $row_halo}]
set spine_high [expr {[lindex [slice_box 4] 1] - $row_halo}]
set gap_west   [expr {[lindex [slice_box 1] 2] + $row_halo}]
set gap_east   [expr {[lindex [slice_box 2] 0] - $row_halo}]

# The floorplan's regions are replaced, with the ready pin's own
clear_io_pin_constraints
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set_io_pin_constraint -region left:[expr {$spine_middle - 1.0}]-[expr {$spine_middle + 1.0}] \
  -pin_names [get_ports core_clk]
set_io_pin_constraint -region left:${spine_low}-${spine_high} \
  -pin_names [get_ports {core_rst_n s_axis_*}]

# m_axis_tready passes two gates (the merger's output_free) and then fans
# out to about 300 output registers: its pin goes to the median height of
# those loads, where their buffer tree starts
set ready_ys {}
foreach net [wide_nets_behind m_axis_tready 3 24] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend ready_ys [lindex [$iterm getAvgXY] 2] }
  }
}
if {![llength $ready_ys]} { error "place: no wide net behind m_axis_tready" }
set ready_y   [expr {[lindex [lsort -integer $ready_ys] [expr {[llength $ready_ys] / 2}]] / double($dbu)}]
set ready_y   [expr {min(max($ready_y, $spine_low + 1.0), $spine_high - 1.0)}]
puts [format "place: %d loads behind m_axis_tready centred at y = %.2f um" [llength $ready_ys] $ready_y]
set_io_pin_constraint -region right:[expr {$ready_y - 1.0}]-[expr {$ready_y + 1.0}] \
  -pin_names [get_ports m_axis_tready]
set_io_pin_constraint -region right:${spine_low}-${spine_high} \
  -pin_names [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast}]
set_io_pin_constraint -region bottom:${gap_west}-${gap_east} \
  -pin_names [get_ports {cfg_* scan_* test_mode}]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks \
  {*}[strap_band_excludes $spine_low $spine_high]

global_placement -timing_driven -routability_driven \
  -density $::env(TOP_DENSITY) -pad_left 1 -pad_right 1
global_connect

# Removal count registers
# The placer drew each of the merger's queue_remove registers towards the
# slice pin that it drives, whose budget leaves half the period outside the
# slice, and left 245 ps of unbuffered wire on its D side from the select
# logic (run top-23). Each register goes back to the driver of its D pin,
# and the wire to the slice pin is left to the repair.
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_merger.queue_remove*} [$inst getName]]} { continue }
  set driver ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "place: no driver on the D pin of [$inst getName]" }
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} { error "place: no queue_remove register found" }
puts "place: $moved queue_remove registers moved to their D drivers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's own chains: two on core_clk, split west and east, and one on
# cfg_clk. The slices' chains pass through the top's ports unchanged.
set lengths [scan_stitch {core_clk {0 1} cfg_clk {2}}]
dict for {index length} $lengths { puts "scan: chain $index holds $length flops" }

estimate_parasitics -placement
write_db $build/gpl.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs

# scan_en reaches every scan flop. The timing-driven placer's repair hung
# its 19,874 loads on one chain of about 60 buffers (2.6 ns at SS), which
# repair_timing had not shortened after 15 minutes, so the net gets a tree
# by location instead.
set tree [fanout_tree scan_en BUFx4f_ASAP7_75t_L 24]
puts "place: scan_en tree of $tree buffers"

# One tie cell for each constant load, beside it. A single tie cell whose
# net ran from the spine to the 32 constant output bits on the east edge
# missed the slew limit by 1.4 ns (run top-16), which repair_design does
# not mend.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1.0 $tie
}

# The wide nets behind the ready input get trees of their own, by
# location, at the output register bank. Left to repair, one of them was a
# BUFx10 with 103 loads and 206 ps in the next gate (run top-16).
set tree 0
set index 0
foreach net [wide_nets_behind m_axis_tready 4 24] {
  incr tree [net_fanout_tree $net ready_[incr index] BUFx4f_ASAP7_75t_L 24]
}
puts "place: $tree buffers in the trees of $index wide nets behind m_axis_tready"

repair_design
estimate_parasitics -placement
repair_timing -setup

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constrained_top
check_macros
check_supplies

write_db $build/place.odb
