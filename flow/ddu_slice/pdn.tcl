# ============================================================================
# pdn.tcl : slice power grid, rails to M6 supply pins
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl

set build $::env(SLICE_BUILD)

read_db $build/floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The M6 straps are the slice's supply pins. They run the full core width,
# so each of the top's vertical M7 straps crosses every one of them. VSS
# lies at the slice's middle and every P7/2 from it, and VDD halfway
# between, a pattern that maps onto itself when the slice is mirrored about
# x (MX), so R0 and MX slices connect alike.
set strap_pitch 11.52
set m6_width    0.288
set m6_step     [expr {$strap_pitch / 4}]

set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set core   [[ord::get_db_block] getCoreArea]
set bottom [expr {[$core yMin] / double($dbu)}]
set middle [expr {[[[ord::get_db_block] getDieArea] yMax] / double($dbu) / 2}]
set first_vss [expr {$middle - floor(($middle - $bottom - $m6_width) / (2 * $m6_step)) * 2 * $m6_step}]

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 as in the platform's grid, at half the M7 pitch. It also crosses the
# banks, whose supply pins are M4 stripes from 0.048 um inside either edge.
# A strap pair across a stripe's end gets no via, so the pairs sit 2.16 um
# past the west edge of a bank pair, where the nearest stripe ends are over
# 2 um away; both bank pairs lie a whole number of pitches apart.
set m5_pitch [expr {$strap_pitch / 2}]
set left     [expr {[$core xMin] / double($dbu)}]
set west_bank [tcl::mathfunc::min {*}[lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] / double($dbu) : 1e9}}]]
set m5_offset [expr {fmod($west_bank + 2.16 - $left, $m5_pitch)}]

add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset

add_pdn_stripe -grid core -layer M6 -width $m6_width -starts_with GROUND \
  -pitch [expr {2 * $m6_step}] -spacing [expr {$m6_step - $m6_width}] \
  -offset [expr {$first_vss - $bottom}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Bank SRAM grid
# ----------------------------------------------------------------------------

define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Strap check
# ----------------------------------------------------------------------------

# The top relies on these positions: VSS at the middle plus k P7/2, VDD
# at the middle plus (2k+1) P7/4, and the set of each net the same under MX
set block [ord::get_db_block]
set side  [expr {2 * $middle}]
foreach name {VDD VSS} first [list [expr {$first_vss + $m6_step}] $first_vss] {
  set centres {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      lappend centres [expr {round(([$box yMin] + [$box yMax]) / 2.0) / double($dbu)}]
    }
  }
  set centres [lsort -real -unique $centres]
  set expected $first
  foreach centre $centres {
    if {abs($centre - $expected) > 0.001} {
      error "pdn: $name M6 strap at y = $centre, expected $expected"
    }
    set expected [expr {$expected + 2 * $m6_step}]
  }
  set mirrored [lsort -real [lmap centre $centres {expr {round(($side - $centre) * 1000) / 1000.0}}]]
  if {$mirrored ne [lmap centre $centres {expr {round($centre * 1000) / 1000.0}}]} {
    error "pdn: $name M6 straps do not map onto themselves under MX"
  }
  puts "pdn: [llength $centres] $name straps on M6 from y = [lindex $centres 0] to [lindex $centres end]"
}

check_supplies

write_db $build/pdn.odb
