# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

set build $::env(SLICE_BUILD)

read_db $build/scan.odb
read_timing_views SS
read_constraints constraints/ddu_slice.func.sdc
set_wire_estimates
set_cell_choice

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Slices route on M2 to M6, and the congestion estimate of routability-driven
# placement uses the same layers
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Synthesis buffers go, so that repair buffers by placed wire length
remove_buffers

global_placement -timing_driven -routability_driven \
  -density $::env(SLICE_DENSITY) -pad_left 1 -pad_right 1

# Timing-driven placement keeps the buffers of its own repair
global_connect

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Two core_clk chains, split west and east, and one cfg_clk chain
set lengths [scan_stitch {core_clk {0 1} cfg_clk {2}}]
dict for {index length} $lengths { puts "scan: chain $index holds $length flops" }

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constrained
check_macros
check_supplies 0

write_db $build/gpl.odb
