# ============================================================================
# floorplan.tcl : slice outline, bank SRAMs, pins and taps
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl

set build $::env(SLICE_BUILD)

read_physical_views
read_timing_views SS
read_verilog $build/synth.v
link_design ddu_slice
read_constraints constraints/ddu_slice.func.sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The side is a whole number of rows and sites. It need not be a multiple
# of the M7 strap pitch: the top steps the slices' x origins by whole
# pitches, and the M6 supply pattern is symmetric about the slice's middle.
set strap_pitch 11.52
set side        $::env(SLICE_SIDE)
set margin      0.54
foreach {grid name} {0.27 row 0.054 site} {
  if {abs($side / $grid - round($side / $grid)) > 1e-6} {
    error "floorplan: side $side um is not a whole number of ${name}s ($grid um)"
  }
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $side $side] \
  -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Pins are snapped to the M5 tracks on purpose
suppress_message PPL 70

set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Bank SRAMs
# ----------------------------------------------------------------------------

# Two back-to-back pairs on the south edge, away from the spine. In each
# pair the west bank is R0 with its pins facing west and the east bank is MY
# with its pins facing east, so every bank's pins face a logic channel. The
# pairs lie a whole number of M5 strap pitches (P7/2) apart, the nearest to
# S/2, so both meet the M5 straps alike, and are centred on the slice's
# middle. The middle channel serves two banks and is the wider one.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks [$inst getName] }
}
set banks [lsort $banks]
if {[llength $banks] != 4} { error "floorplan: [llength $banks] bank SRAMs, expected 4" }

set bank_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set site       0.054
set pin_pitch  0.048

# On the site grid in x; in y on the M4 track pitch, so the pins are on track
set pair_step [expr {round($side / $strap_pitch) * $strap_pitch / 2}]
set west_pair [expr {round(($side / 2 - $pair_step / 2 - $bank_width) / $site) * $site}]
set bank_y    [expr {ceil($core_bottom / $pin_pitch) * $pin_pitch}]
puts [format "floorplan: side %.3f um, bank pairs %.3f um apart from x = %.3f um" $side $pair_step $west_pair]

foreach bank $banks \
        x      [list $west_pair [expr {$west_pair + $bank_width}] [expr {$west_pair + $pair_step}] [expr {$west_pair + $pair_step + $bank_width}]] \
        orient {R0 MY R0 MY} {
  place_macro -macro_name $bank -location [list $x $bank_y] -orientation $orient
}

check_macros

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# All signal pins on the north edge, on M5, which faces the spine in R0 and
# keeps its x in MX. West to east: ring and test, keys in, core_clk at the
# middle, results out.
proc ports_like {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
    lappend names [list $base [expr {$index eq "" ? -1 : $index}] $name]
  }
  return [lmap item [lsort -index 0 [lsort -index 1 -integer $names]] {lindex $item 2}]
}

# Pins are one track wide (24 nm), because the deck forbids an M5 width that
# is an even multiple of its minimum (M5.W.3)
proc place_row {names from to} {
  global side pin_pitch
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set x $from
  foreach name $names {
    set on_track [expr {0.012 + round(($x - 0.012) / $pin_pitch) * $pin_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $on_track $side] \
      -pin_size {0.024 0.384} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set middle [expr {$side / 2}]

place_row [concat scan_in\[0\] [ports_like cfg_*] [ports_like {scan_en test_mode}] scan_in\[2\] scan_out\[2\]] 2.0 12.0
place_row [concat [ports_like core_rst_n] [ports_like in_*]] 14.0 [expr {$middle - 3.0}]
place_row scan_out\[0\] [expr {$middle - 1.5}] [expr {$middle - 1.5}]
place_row core_clk $middle $middle
place_row scan_in\[1\] [expr {$middle + 1.5}] [expr {$middle + 1.5}]
place_row [ports_like out_*] [expr {$middle + 3.0}] [expr {$side - 14.0}]
place_row scan_out\[1\] [expr {$side - 4.0}] [expr {$side - 4.0}]

# Every port placed
foreach port [[ord::get_db_block] getBTerms] {
  set pins [$port getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: port [$port getName] is not placed"
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows stop 1.08 um from the banks: room for the router at the M4 pins,
# while hold buffers still sit close to them
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

write_db $build/floorplan.odb
