# ============================================================================
# place.tcl : scan, placement and repair of the top logic
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/ddu_top/slice_views.tcl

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

set_io_pin_constraint -region left:${spine_low}-${spine_high} \
  -pin_names [get_ports {core_clk core_rst_n s_axis_*}]
set_io_pin_constraint -region right:${spine_low}-${spine_high} \
  -pin_names [get_ports {m_axis_*}]
set_io_pin_constraint -region bottom:${gap_west}-${gap_east} \
  -pin_names [get_ports {cfg_* scan_* test_mode}]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -routability_driven \
  -density $::env(TOP_DENSITY) -pad_left 1 -pad_right 1
global_connect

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
