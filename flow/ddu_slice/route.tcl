# ============================================================================
# route.tcl : detailed routing, antenna check and extraction
# ============================================================================

source flow/common/views.tcl

set build $::env(SLICE_BUILD)

read_db $build/grt.odb
read_timing_views SS
set ::clock_tree_built 1
read_sdc constraints/ddu_slice.func.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -verbose 1 \
  -output_drc $build/reports/route.drc.rpt -drc_report_iter_step 5

check_antennas -report_file $build/reports/route.antenna.rpt

# ----------------------------------------------------------------------------
# Database and extraction
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $build/route.odb

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/route.spef
