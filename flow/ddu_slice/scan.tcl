# ============================================================================
# scan.tcl : swap the slice's flops for scan flops
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

set build $::env(SLICE_BUILD)

read_db $build/pdn.odb
read_timing_views SS

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Chains are stitched after global placement, by location
set swapped [scan_swap scan_en]
puts "scan: $swapped flops swapped to SDFH"

set left {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} { error "scan: [llength $left] registers have no scan twin: [lrange $left 0 4]" }

global_connect
check_supplies

write_db $build/scan.odb
