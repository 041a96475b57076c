# ============================================================================
# slice_views.tcl : timing views of the top and its slices
# ============================================================================

# Kit cells at each corner, then the slice's Liberty of that corner once the
# slice flow has written it. Before then the slices' pins are untimed, and
# the stage says so.
proc read_top_timing {corners} {
  define_corners {*}$corners
  set ::slice_timed 1
  foreach corner $corners {
    foreach file [library_files $corner] { read_liberty -corner $corner $file }
    set variable SLICE_LIB_$corner
    if {[info exists ::env($variable)] && [file exists $::env($variable)]} {
      read_liberty -corner $corner $::env($variable)
    } else {
      puts "slice views: no $corner Liberty of ddu_slice, paths at its pins are untimed"
      set ::slice_timed 0
    }
  }
}

# Without the slice's Liberty its pins are no endpoints, so every path into
# a slice and every port behind one reads as unconstrained. The gate then
# says plainly that it was not run.
proc check_constrained_top {} {
  if {$::slice_timed} {
    check_constrained
  } else {
    puts "NOT CHECKED: constrained endpoints, for want of the ddu_slice Liberty"
  }
}
