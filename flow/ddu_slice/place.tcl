# ============================================================================
# place.tcl : port buffers, design repair and detailed placement
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

set build $::env(SLICE_BUILD)

read_db $build/gpl.odb
read_timing_views SS
read_constraints constraints/ddu_slice.func.sdc
set_wire_estimates
set_cell_choice

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports -inputs -outputs

# scan_en reaches every scan flop and clock gate
set tree [fanout_tree scan_en BUFx4f_ASAP7_75t_L 24]
puts "place: scan_en tree of $tree buffers"

repair_design

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_utilization 70

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
check_constrained
check_macros
check_supplies

write_db $build/place.odb
