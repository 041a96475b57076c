# ============================================================================
# views.tcl : slice abstract and timing model, one corner
# ============================================================================

source flow/common/views.tcl

set build  $::env(SLICE_BUILD)
set stage  $::env(SLICE_VIEW_STAGE)
set corner $::env(SLICE_VIEW_CORNER)
set name   [dict get {SS slow FF fast TT typical} $corner]

read_db $build/$stage.odb

# One corner a session, because with several loaded the model takes the slow
# corner's clock-to-output at every corner
read_timing_views $corner

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Read ahead of the SDC, whose port budgets take their reference register
# at the mean clock arrival when it is read
set_wire_estimates
if {$stage in {route eco final}} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

# The SDC leaves out the port drivers for the views
set ::timing_view 1
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc constraints/ddu_slice.func.sdc
if {$stage ne "place"} { set_propagated_clock [all_clocks] }

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ddu_slice_$name -cell_name ddu_slice $build/ddu_slice_$name.lib
puts "views: $build/ddu_slice_$name.lib from $stage"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/ddu_slice.lef
  puts "views: $build/ddu_slice.lef from $stage"
}
