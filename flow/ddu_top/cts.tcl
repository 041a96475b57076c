# ============================================================================
# cts.tcl : clock trees of ddu_top and repair after the tree
# ============================================================================

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/clock_balance.tcl
source flow/ddu_top/slice_views.tcl

set build $::env(TOP_BUILD)

read_db $build/place.odb
read_top_timing {SS FF}
read_sdc constraints/ddu_top.func.sdc
set_wire_estimates
set_cell_choice
source flow/ddu_top/route_layers.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_xy {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# insert_buffer appends a number to the names that it is given, so the
# buffer is found by the instance that it returns
proc add_buffer {cell net loads x y name} {
  set options {}
  if {[llength $loads]} { set options [list -load_pins $loads] }
  set inst [insert_buffer -buffer_cell $cell -net [$net getName] {*}$options \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend slices $inst }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]

# ----------------------------------------------------------------------------
# Feed from the west pin to the root
# ----------------------------------------------------------------------------

# The root sits at the middle of the spine, halfway between the slices'
# south-row and north-row clock pins. The feed is repeated at most every
# 110 um so that its slew stays low.
set south_y [lindex [pin_xy [[lindex $slices 0] findITerm core_clk]] 1]
set north_y [lindex [pin_xy [[lindex $slices 4] findITerm core_clk]] 1]
set spine_y [expr {($south_y + $north_y) / 2}]
set root_x  [expr {[[$block getDieArea] xMax] / double($dbu) / 2}]

set feeds [expr {int(ceil($root_x / 110.0))}]
set net [[$block findBTerm core_clk] getNet]
for {set index 1} {$index <= $feeds} {incr index} {
  set name [expr {$index == $feeds ? "clock_root" : "clock_feed_$index"}]
  set root [add_buffer BUFx12f_ASAP7_75t_L $net {} [expr {$root_x * $index / $feeds}] $spine_y $name]
  set net [output_net $root]
}
set root_net $net

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The slices' core_clk pins leave the root net while the tree builder runs,
# and the builder is told to ignore insertion delay. With it, the builder
# puts the slices and every clock gate on one macro tree and balances the
# gated branches by delay alone, which clocked the top's registers at
# 900 to 1,100 ps. The slices get their own branch below, and the gated
# branches are balanced after the tree.
foreach inst $slices { [$inst findITerm core_clk] disconnect }

# The same holds for cfg_clk, whose macro tree left single wires of 430 um
# to the slices and 206 ps of slew at their pins
set cfg_net [[$block findBTerm cfg_clk] getNet]
foreach inst $slices { [$inst findITerm cfg_clk] disconnect }

# The netlist's ICGx1 drives the root wire of its own tree with up to 250 ps
# of slew and 115 ps of delay at the slow corner, which makes the gated
# branches the latest. Every gate becomes ICGx3, which is 0.11 um wider.
set gates 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx1_ASAP7_75t_*"] {
  regexp {_(L|SL)$} [get_property $cell ref_name] -> vt
  replace_cell $cell ICGx3_ASAP7_75t_$vt
  incr gates
}
puts "cts: $gates clock gates resized to ICGx3"

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -no_insertion_delay

# ----------------------------------------------------------------------------
# Slice branch
# ----------------------------------------------------------------------------

# An H along the spine for each clock: a head at the middle, one trunk
# buffer for each half, and one column buffer for each pair of slices that
# face each other across the spine. The columns are BUFx16f, because two
# core_clk pins of 17.5 fF gave 76 ps of slew behind a BUFx12f.
proc slice_branch {clock net x y} {
  global slices spine_y
  set columns {}
  foreach inst [lrange $slices 0 3] partner [lrange $slices 4 7] {
    set column_x [lindex [pin_xy [$inst findITerm $clock]] 0]
    set column [add_buffer BUFx16f_ASAP7_75t_L $net \
      [list [$inst getName]/$clock [$partner getName]/$clock] $column_x $spine_y clock_slice_column]
    lappend columns $column $column_x
  }
  set trunks {}
  foreach {west west_x east east_x} $columns {
    set trunk [add_buffer BUFx12f_ASAP7_75t_L $net \
      [list [$west getName]/A [$east getName]/A] [expr {($west_x + $east_x) / 2}] $spine_y clock_slice_trunk]
    lappend trunks [$trunk getName]/A
  }
  return [add_buffer BUFx12f_ASAP7_75t_L $net $trunks $x $y clock_slice_head]
}

foreach inst $slices {
  [$inst findITerm core_clk] connect $root_net
  [$inst findITerm cfg_clk] connect $cfg_net
}
set head [slice_branch core_clk $root_net $root_x [expr {$spine_y + 1.0}]]

# cfg_clk enters in the south gap, so its head is fed by one repeater
# halfway up to the spine
foreach pin [[$block findBTerm cfg_clk] getBPins] {
  set box [$pin getBBox]
  set cfg_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set cfg_head [slice_branch cfg_clk $cfg_net $cfg_x [expr {$spine_y - 2.0}]]
add_buffer BUFx12f_ASAP7_75t_L $cfg_net [list [$cfg_head getName]/A] $cfg_x [expr {$spine_y / 2}] clock_slice_feed

# ----------------------------------------------------------------------------
# Gated branches, leaf nets and port registers
# ----------------------------------------------------------------------------

# The skew target is 40 ps at SS over the top's registers and the slices'
# internal leaves. The leaf nets below each gate are balanced first, to the
# arrival below which 90% of that gate's registers lie, then the gate
# branches and free leaf nets to the same quantile over all branches, and
# the registers at the stream ports each to the mean arrival, which their
# port budgets count from.
#
# Delay common to a gate's registers must sit above the gate. A gate's
# clock arrives one subtree before its registers, and its enable has that
# much less than a cycle. With the leaf nets balanced last to one global
# quantile, run top-18 put about two stages below every gate and started
# repair at -149 ps on gate enables.
proc balance_gate_leaves {pins skew_target rounds} {
  set leaves [clock_branches $pins leaf]
  set groups {}
  dict for {key leaf_pins} $leaves {
    set gate [clock_branch [lindex $leaf_pins 0]]
    if {[lindex $gate 0] eq "gate"} { dict lappend groups $gate $key }
  }
  set targets {}
  dict for {gate keys} $groups {
    set group {}
    foreach key $keys { dict set group $key [dict get $leaves $key] }
    set target [branch_quantile $group 0.9]
    foreach key $keys { dict set targets $key $target }
  }
  puts [format "balance: %d leaf nets below %d gates" [dict size $targets] [dict size $groups]]

  set stage_delay 20.0
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set worst 0.0
    dict for {key target} $targets {
      set worst [expr {max($worst, abs([mean_arrival [dict get $leaves $key]] - $target))}]
    }
    puts [format "balance: round %d, worst leaf net mean %.1f ps from its gate's target" $round $worst]
    if {$worst <= $skew_target / 2.0} { break }

    set added {}
    set inserted 0
    dict for {key target} $targets {
      set leaf_pins [dict get $leaves $key]
      set before [mean_arrival $leaf_pins]
      set stages [expr {int(round(($target - $before) / $stage_delay))}]
      if {$stages < 1} { continue }
      set loads [lmap pin $leaf_pins {get_full_name $pin}]
      set options [list -net [lindex $key 1]]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L {*}$options -load_pins $loads \
          -buffer_name clock_balance]
        set loads [list [get_full_name $buffer]/A]
        set options {}
        incr inserted
      }
      dict set added $key [list $stages $before]
    }

    estimate_parasitics -placement
    set measured 0.0
    set count 0
    dict for {key entry} $added {
      lassign $entry stages before
      set measured [expr {$measured + ([mean_arrival [dict get $leaves $key]] - $before) / $stages}]
      incr count
    }
    if {$count} { set stage_delay [expr {$measured / $count}] }
    incr total $inserted
    puts [format "balance: round %d, %d stages, %.1f ps a stage" $round $inserted $stage_delay]
  }
  return $total
}

set skew_target 40.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![regexp {^u_slice_\d+/} [get_full_name $pin]]} { lappend register_pins $pin }
}

proc report_group {name pins} {
  lassign [arrival_spread $pins] early late spread
  puts [format "cts: %-16s %5d pins, mean %.1f ps, from %.1f to %.1f ps, spread %.1f ps" \
    $name [llength $pins] [mean_arrival $pins] $early $late $spread]
}

# Registers whose data comes from a stream input or whose output reaches a
# stream output, directly or through logic
set stream_inputs  [get_ports {s_axis_* m_axis_tready}]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast}]
set port_cells {}
foreach pin [get_fanout -from $stream_inputs -flat -endpoints_only -only_cells] { lappend port_cells [get_full_name $pin] }
foreach pin [get_fanin -to $stream_outputs -flat -startpoints_only -only_cells] { lappend port_cells [get_full_name $pin] }
set port_pins {}
foreach pin $register_pins {
  if {[get_full_name [get_cells -of_objects $pin]] in $port_cells} { lappend port_pins $pin }
}
set inner_pins [lmap pin $register_pins {expr {$pin in $port_pins ? [continue] : $pin}}]

report_group "top registers" $register_pins
report_group "port registers" $port_pins

set stages [balance_gate_leaves $inner_pins $skew_target 3]
report_group "after leaves" $register_pins

set branches [clock_branches $register_pins gate]
incr stages [balance_branches $branches [branch_quantile $branches 0.9] $skew_target 3]
report_group "after gates" $register_pins

# Gates that arrive late even when raised set a later quantile, so the
# branches are balanced a second time to the quantile of the leaf nets
set branches [clock_branches $register_pins gate]
set leaves [clock_branches $inner_pins leaf]
incr stages [balance_branches $branches [branch_quantile $leaves 0.9] $skew_target 3]
report_group "after late gates" $register_pins

# Clock pins over 80 ps at SS on estimates get repeaters from their
# driver (clock_repeat.tcl, design review F15), which makes their branches
# early, so the branches are balanced again to the same quantile; the
# stages and raised pins of that balance are checked again, at most
# three times.
source flow/ddu_top/wire_split.tcl
source flow/ddu_top/clock_repeat.tcl
for {set pass 0} {$pass < 3} {incr pass} {
  if {[repeat_slow_clock_pins 80.0 60.0] == 0} { break }
  estimate_parasitics -placement
  report_group "after repeaters" $register_pins
  set branches [clock_branches $register_pins gate]
  set leaves [clock_branches $inner_pins leaf]
  incr stages [balance_branches $branches [branch_quantile $leaves 0.9] $skew_target 3]
  report_group "after balance" $register_pins
}
puts "cts: [dict size [slow_clock_pins 80.0]] clock nets with pins over 80 ps at SS left"

# Only early port registers get stages. Raising a late one onto the net
# above loads that net and delays its whole branch, which in run top-19
# spread the port registers over 137.6 ps.
set target [mean_arrival $register_pins]
set early_ports [lmap pin $port_pins {
  expr {[get_property $pin arrival_max_rise] < $target - $skew_target / 2 ? $pin : [continue]}
}]
if {[llength $early_ports]} {
  set branches [clock_branches $early_ports pin]
  incr stages [balance_branches $branches $target $skew_target 3 clock_port_balance]
}
report_group "top registers" $register_pins
report_group "port registers" $port_pins
puts "cts: $stages balance stages"

# ----------------------------------------------------------------------------
# Balance against the slices' own trees
# ----------------------------------------------------------------------------

# The mean of the slice Liberty's shortest and longest core_clk tree paths,
# at the slow corner, is added to the arrival at the slice pins and set
# against the mean arrival at the top's registers. Whichever side is early
# gets BUFx4 delay stages at the root, one at a time, until the two lie
# within half a stage.
proc liberty_tree_path {file pin kind} {
  set source [open $file]
  set text [read $source]
  close $source
  set start [string first "pin(\"$pin\")" $text]
  set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value
  return $value
}
set slice_tree [expr {([liberty_tree_path $::env(SLICE_LIB_SS) core_clk min] +
                       [liberty_tree_path $::env(SLICE_LIB_SS) core_clk max]) / 2}]

set slice_clock_pins [lmap inst $slices {get_pins [$inst getName]/core_clk}]
estimate_parasitics -placement

# A stage is taken as 16 ps until one has been measured, and the loop stops
# once the difference changes sign.
set stage_delay 16.0
set registers_delay 0
set slices_delay 0
set first_error ""
for {set round 0} {$round < 16} {incr round} {
  set registers [mean_arrival $register_pins]
  set slices_late [expr {[mean_arrival $slice_clock_pins] + $slice_tree}]
  set error [expr {$slices_late - $registers}]
  puts [format "cts: balance round %d, top registers %.1f ps, slice registers %.1f ps, difference %+.1f ps" \
    $round $registers $slices_late $error]
  if {$first_error eq ""} { set first_error $error }
  if {abs($error) <= $stage_delay / 2 || $error * $first_error < 0} { break }

  # The delay stage goes on the net between the root and the early side
  if {$error < 0} {
    incr slices_delay
    set loads [list [$head getName]/A]
    set head [add_buffer BUFx4_ASAP7_75t_L $root_net $loads $root_x [expr {$spine_y + 1.0}] clock_slice_delay]
  } else {
    incr registers_delay
    set loads {}
    foreach pin [$root_net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && $inst ne $head} {
        lappend loads [$inst getName]/[[$pin getMTerm] getName]
      }
    }
    add_buffer BUFx4_ASAP7_75t_L $root_net $loads $root_x [expr {$spine_y - 1.0}] clock_register_delay
  }
  estimate_parasitics -placement
  set after [expr {[mean_arrival $slice_clock_pins] + $slice_tree - [mean_arrival $register_pins]}]
  set stage_delay [expr {abs($after - $error)}]
}
puts "cts: $slices_delay delay stages on the slice branch, $registers_delay on the register branch"

# Insertion and skew per group at SS, the slices' leaves from their clock
# pins and the Liberty's shortest and longest tree paths
set tree_min [liberty_tree_path $::env(SLICE_LIB_SS) core_clk min]
set tree_max [liberty_tree_path $::env(SLICE_LIB_SS) core_clk max]
lassign [arrival_spread $slice_clock_pins] slice_early slice_late
lassign [arrival_spread $register_pins] top_early top_late
report_group "top registers" $register_pins
report_group "port registers" $port_pins
report_group "slice pins" $slice_clock_pins
puts [format "cts: slice leaves     from %.1f to %.1f ps (tree paths %.1f to %.1f ps)" \
  [expr {$slice_early + $tree_min}] [expr {$slice_late + $tree_max}] $tree_min $tree_max]
puts [format "cts: skew over the top's registers and the slices' leaves %.1f ps (target %.1f ps)" \
  [expr {max($top_late, $slice_late + $tree_max) - min($top_early, $slice_early + $tree_min)}] $skew_target]

report_clock_latency -include_internal_latency -digits 1 -scenes SS

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, so the
# SDC is read again once the tree exists, and after its wires are estimated
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/ddu_top.func.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# Tree database, so that a change to the repair below can start from it
write_db $build/cts_tree.odb

# scan_en and test_mode are held low for setup repair only, as in the
# functional mode. Both reach cfg_clk registers, and test_mode every
# register through the reset bypass, under the 1,111 ps reset and crossing
# bounds. These count from the inputs' mean clock arrival, about 700 ps
# after the tree, so no repair can meet them and repair would spend its
# passes there. Shift paths keep their hold repair.
set test_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_controls

# Clock reconvergence pessimism removal is off while setup is repaired.
# With it, each repair step on this tree took about 30 s (run top-18), and
# without it the whole repair took 194 s. Slack without it is lower by up
# to 36 ps, so the repair works to a pessimistic target.
sta::set_crpr_enabled 0
repair_timing -setup -skip_last_gasp -max_utilization 80
sta::set_crpr_enabled 1
report_worst_slack -max

# A gate's clock arrives one subtree, about 150 ps, before its registers,
# so its enable has that much less than a cycle. Each gate whose enable
# still misses after repair gets delay stages at its clock pin, one for
# each stage of miss and at most six, and repair runs again for the paths
# out of its registers, which start later by as much.
set skewed 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
  set name [get_full_name $cell]
  set slack [get_property [get_pins $name/ENA] slack_max]
  if {$slack >= 0} { continue }
  set loads [list $name/CLK]
  for {set stage 0} {$stage < min(6, int(ceil(-$slack / $stage_delay)))} {incr stage} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name clock_enable_skew]
    set loads [list [get_full_name $buffer]/A]
    incr skewed
  }
}
puts "cts: $skewed delay stages at the clock pins of gates whose enables miss"
estimate_parasitics -placement
sta::set_crpr_enabled 0
repair_timing -setup -skip_last_gasp -max_utilization 80
sta::set_crpr_enabled 1
unset_case_analysis $test_controls

# Hold is left to the hold stage, whose delay chains sit at the endpoints
# that need them. repair_timing here put 15,960 buffers in run top-16, some
# of them on shared input trunks such as m_axis_tready, where they delayed
# every load.

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
check_constrained_top
check_macros
check_supplies

write_db $build/cts.odb
