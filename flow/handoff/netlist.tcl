# ============================================================================
# netlist.tcl : final netlists of one level, with and without supplies
# ============================================================================

set database $::env(HANDOFF_ODB)
set netlist  $::env(HANDOFF_NETLIST)

read_db $database

# Fill and tap cells have no signal pins and no timing view
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical [$master getName] }
}
puts "netlist: left out [llength $physical] physical-only masters: [lsort $physical]"

write_verilog -remove_cells $physical $netlist.v
write_verilog -include_pwr_gnd -remove_cells $physical $netlist.pg.v
puts "netlist: $netlist.v and $netlist.pg.v from $database"
