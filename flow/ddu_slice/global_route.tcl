# ============================================================================
# global_route.tcl : global routing and repair on its parasitics
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl

set build $::env(SLICE_BUILD)

read_db $build/cts.odb
read_timing_views {SS FF}
set ::clock_tree_built 1
read_sdc constraints/ddu_slice.func.sdc
set_propagated_clock [all_clocks]
set_wire_estimates
set_cell_choice

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The layers and adjustment of the placement's congestion estimate
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build/reports/grt.congestion.rpt

estimate_parasitics -global_routing

# The SDC takes the port budgets' reference register at the mean clock
# arrival when it is read, so the wires are estimated or read first, as
# sign-off does
read_sdc constraints/ddu_slice.func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on routed wire lengths
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/grt.congestion.rpt

global_connect
estimate_parasitics -global_routing -spef_file $build/grt.spef
report_worst_slack -max
report_worst_slack -min
check_supplies

write_db $build/grt.odb
