# ============================================================================
# final.tcl : filler cells, final database, netlist and extraction
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl

set build $::env(TOP_BUILD)

# The last ECO round, whose router markers the final report counts
set from $::env(TOP_FINAL_FROM)
read_db $build/$from.odb
file copy -force $build/reports/$from.drc.rpt $build/reports/final.drc.rpt

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Plain fillers only, since decap added after routing can break spacing to
# the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Net names for SPEF
# ----------------------------------------------------------------------------

# The scan_en and reset trees give each branch net its buffer's name. SPEF
# names an internal node NET:INDEX and a pin INSTANCE:PIN, so the timer
# reads those nodes as pins of the buffer and loses the nets' parasitics.
# Such nets are renamed before extraction.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from their instances"

# ----------------------------------------------------------------------------
# Database, layout and netlist
# ----------------------------------------------------------------------------

write_db  $build/final.odb
write_def $build/final.def

# Taps and fillers have no timing view and stay out of the netlist
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER)} $master] && $master ni $physical} { lappend physical $master }
}
write_verilog -remove_cells $physical $build/final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one SPEF serves both corners
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/final.spef
