# ============================================================================
# final.tcl : filler cells, final database and extraction
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl

set build $::env(SLICE_BUILD)

read_db $build/eco.odb

# Plain fillers only, since decap added after routing can break spacing to
# the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

# The scan_en tree gives each branch net its buffer's name. SPEF names an
# internal node NET:INDEX and a pin INSTANCE:PIN, so the timer reads those
# nodes as pins of the buffer and loses the nets' parasitics. The nets are
# renamed here.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from their instances"

write_db  $build/final.odb
write_def $build/final.def

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/final.spef
