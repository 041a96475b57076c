# ============================================================================
# liberty.tcl : timing model of the top at one corner
# ============================================================================

source flow/common/views.tcl

set corner  $::env(HANDOFF_CORNER)
set name    [dict get {SS slow FF fast TT typical} $corner]
set model   $::env(HANDOFF_LIBERTY)
set work    [file dirname $model]

read_db $::env(HANDOFF_ODB)

# One corner a session, because with several loaded the model takes the
# slow corner's clock-to-output at every corner
foreach file [library_files $corner] { read_liberty $file }
read_liberty $::env(HANDOFF_SLICE_LIB)

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Parasitics come first, since the port budgets count from the clock
# arrival that the SDC measures
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# The model generator counts the clock port's driving cell into every arc,
# so the view reads a copy of the SDC without set_driving_cell
set source [open $::env(HANDOFF_SDC)]
set text [read $source]
close $source
set text [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
if {[string match *set_driving_cell* $text]} {
  error "liberty: set_driving_cell is left in the view's copy of $::env(HANDOFF_SDC)"
}
set view_sdc $work/[file rootname [file tail $model]].sdc
set copy [open $view_sdc w]
puts $copy $text
close $copy

read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Insertion delay for the integration notes
foreach clock {core_clk cfg_clk} {
  puts "liberty: $clock mean clock arrival at the registers [format %.1f [mean_clock_arrival $clock]] ps"
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name ddu_top_$name -cell_name ddu_top $model
puts "liberty: $model at $corner"
