# ============================================================================
# route_estimate.tcl : global route estimate of the placed top
# ============================================================================

source flow/common/views.tcl
source flow/ddu_top/slice_views.tcl

set build  $::env(TOP_BUILD)
set prefix $build/reports/grt

read_db $build/place.odb
read_top_timing {SS FF}
read_sdc constraints/ddu_top.func.sdc
set_wire_estimates

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# An estimate only: three rounds against congestion, and the result is not
# saved
source flow/ddu_top/route_layers.tcl
global_route -congestion_report_file $prefix.congestion.rpt -allow_congestion \
  -congestion_iterations 3 -verbose

# ----------------------------------------------------------------------------
# Timing on routed wires
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -scenes SS -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
puts [format "route estimate: setup WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner SS -max] [sta::total_negative_slack -corner SS -max]]
