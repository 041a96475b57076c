# ============================================================================
# synth_canonicalize.tcl : slice instances without parameters
# ============================================================================

# Every slice takes its parameters' defaults. The empty slice cells would
# otherwise keep them in the netlist, which OpenROAD's reader refuses.
setparam -unset FT_ENTRIES -unset KEY_COPIES t:ddu_slice
