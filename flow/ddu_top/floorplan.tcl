# ============================================================================
# floorplan.tcl : die, slices, keep-out, rows and pins of ddu_top
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/ddu_top/slice_views.tcl
source flow/ddu_top/pin_bands.tcl

set build $::env(TOP_BUILD)

read_physical_views
read_lef $::env(SLICE_LEF)
read_top_timing {SS FF}
read_verilog $build/synth.v
link_design ddu_top
read_constraints constraints/ddu_top.func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# ----------------------------------------------------------------------------
# Outline from the slice side
# ----------------------------------------------------------------------------
# The slice side comes from its own LEF. Slice x origins step by whole M7
# strap pitches (P7), so each slice meets the straps in the same places: a
# column step of the fewest pitches that clear the side, and across the
# wide gap the most pitches that leave the east margin at least the west
# one on a die of exactly 2:1.
set pitch_p7    11.52
set slice_cell  [[ord::get_db] findMaster ddu_slice]
set side        [ord::dbu_to_microns [$slice_cell getWidth]]
set side_height [ord::dbu_to_microns [$slice_cell getHeight]]

if {$side != $side_height} {
  error "floorplan: ddu_slice is $side x $side_height um, not square"
}

# The spine holds the top's own logic, about five times the planned cell
# count, so it is 4.5 P7 tall
set margin      [expr {$pitch_p7 / 2}]
set spine       [expr {4.5 * $pitch_p7}]
set die_height  [expr {2 * $margin + 2 * $side + $spine}]
set die_width   [expr {2 * $die_height}]

set column_step [expr {ceil($side / $pitch_p7 - 1e-9) * $pitch_p7}]
set wide_step   [expr {floor(($die_width - 2 * $margin - 2 * $column_step - $side) / $pitch_p7 + 1e-9) * $pitch_p7}]
set plain_gap   [expr {$column_step - $side}]
set keepout_gap [expr {$wide_step - $side}]
puts [format "floorplan: slice %.3f um, die %.3f x %.3f um, plain gap %.3f um, wide gap %.3f um" \
  $side $die_width $die_height $plain_gap $keepout_gap]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# u_slice_0..3 form the south row (R0) and u_slice_4..7 the north row (MX),
# each west to east, so every slice has its pin edge on the spine.
set column_x [list $margin]
lappend column_x [expr {[lindex $column_x 0] + $column_step}]
lappend column_x [expr {[lindex $column_x 1] + $wide_step}]
lappend column_x [expr {[lindex $column_x 2] + $column_step}]

set south_y $margin
set north_y [expr {$margin + $side + $spine}]

for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  if {$index < 4} {
    set y $south_y
    set orientation R0
  } else {
    set y $north_y
    set orientation MX
  }
  place_macro -macro_name u_slice_$index -location [list [lindex $column_x $column] $y] \
    -orientation $orientation -exact
  [$block findInst u_slice_$index] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------
# 40 x 40 um in the middle of the north row's wide gap between u_slice_5
# and u_slice_6: no cells, and no wires on M1 to M3. One bump column runs
# through the gap's centre, so only the bump over it is lost.
set keepout_size  40.0
set gap_west   [expr {[lindex $column_x 1] + $side}]
set gap_east   [lindex $column_x 2]
set keepout_cx [expr {($gap_west + $gap_east) / 2}]
set keepout_cy [expr {$north_y + $side / 2}]
set keepout [list \
  [dbu [expr {$keepout_cx - $keepout_size / 2}]] [dbu [expr {$keepout_cy - $keepout_size / 2}]] \
  [dbu [expr {$keepout_cx + $keepout_size / 2}]] [dbu [expr {$keepout_cy + $keepout_size / 2}]]]

odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Top logic sits in the spine and in the south row's wide gap, which joins the
# spine to the ring and test pins. No other area gets rows. Rows stay on the
# kit's 0.27 um grid, flipped alternately, and keep 2 um from slice edges.
set row_halo     2.0
set site         [[lindex [$block getRows] 0] getSite]
set site_width   [$site getWidth]
set site_height  [$site getHeight]
set south_top    [expr {$south_y + $side}]

foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

proc add_rows {name x1 y1 x2 y2} {
  global block site site_width site_height
  set first [expr {int(ceil([dbu $y1] / double($site_height)))}]
  set last  [expr {int(floor([dbu $y2] / double($site_height))) - 1}]
  set origin_x [expr {int(ceil([dbu $x1] / double($site_width))) * $site_width}]
  set sites [expr {([dbu $x2] - $origin_x) / $site_width}]
  for {set row $first} {$row <= $last} {incr row} {
    set orientation [expr {$row % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block ${name}_$row $site $origin_x [expr {$row * $site_height}] \
      $orientation HORIZONTAL $sites $site_width
  }
}

add_rows spine \
  $row_halo [expr {$south_top + $row_halo}] \
  [expr {$die_width - $row_halo}] [expr {$north_y - $row_halo}]
add_rows south_gap \
  [expr {$gap_west + $row_halo}] $row_halo \
  [expr {$gap_east - $row_halo}] [expr {$south_top + $row_halo}]

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Stream and core clock on the west and east ends of the spine, ring and test
# on the south edge inside the wide gap, where the top's rows reach it.
set spine_low  [expr {$south_top + $row_halo}]
set spine_high [expr {$north_y - $row_halo}]

# core_clk enters at the spine's middle height, the shortest way to the
# root at the die's centre
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set_io_pin_constraint -region left:[expr {$spine_middle - 1.0}]-[expr {$spine_middle + 1.0}] \
  -pin_names [get_ports core_clk]
set_io_pin_constraint -region left:${spine_low}-${spine_high} \
  -pin_names [get_ports {core_rst_n s_axis_*}]
set_io_pin_constraint -region right:${spine_low}-${spine_high} \
  -pin_names [get_ports {m_axis_*}]
set_io_pin_constraint -region bottom:[expr {$gap_west + $row_halo}]-[expr {$gap_east - $row_halo}] \
  -pin_names [get_ports {cfg_* scan_* test_mode}]

set strap_bands [strap_band_excludes $spine_low $spine_high]
puts "floorplan: [expr {[llength $strap_bands] / 4}] M6 strap bands kept free of pins on each side"

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks {*}$strap_bands

check_macros

write_db $build/floorplan.odb
