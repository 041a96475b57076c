# ============================================================================
# scan.tcl : scan flop swap and chain stitching on the database
# ============================================================================

# ASAP7's scan_replace fails, so flops are swapped here by odb. The kit's
# only scan flop, SDFH, has QN alone like the DFFHQN that it replaces, so
# every chain inverts the shifted data at each stage.

# ----------------------------------------------------------------------------
# Net and clock lookups
# ----------------------------------------------------------------------------

# Net on a block port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Replace every DFFHQNx<n> by SDFHx<n> of the same Vt, with SE on scan_en and
# SI left open until the chains are stitched after placement
proc scan_swap {{enable scan_en}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $enable]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} continue
    set target [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$target eq "NULL"} { error "scan: no SDFHx${drive}_ASAP7_75t_$vt" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $target $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrigin {*}$origin
      $scan setOrient $orient
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Order flops in a snake of vertical columns, down one column and up the
# next, so that a chain with an even column count starts and ends on the
# north edge, where the scan ports are.
proc snake_order {flops columns} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set size [expr {int(ceil([llength $located] / double($columns)))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $located [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
    set way [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer $way -index 2 $part] { lappend order [lindex $item 0] }
  }
  return $order
}

# chains: a dict of clock port to scan port indices, for example
# {core_clk {0 1} cfg_clk {2}}. The scan flops of each clock are split west
# to east into that many chains of equal length. The scan_out ports lose the
# tie-off that the RTL gives them. first_stage matches the synchronizers'
# first flops, on which no chain may end.
proc scan_stitch {chains {first_stage {*.meta$_DFF*}} {column_width 9.0}} {
  set block [ord::get_db_block]

  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains $clock]} { error "scan: [$inst getName] is clocked from '$clock', which has no chain" }
    dict lappend by_clock $clock $inst
  }

  set lengths {}
  dict for {clock indices} $chains {
    if {![dict exists $by_clock $clock]} { error "scan: no scan flop on $clock" }
    set flops [dict get $by_clock $clock]
    set flops [lmap item [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]] {lindex $item 0}]
    set count [llength $indices]
    set size  [expr {int(ceil([llength $flops] / double($count)))}]

    for {set k 0} {$k < $count} {incr k} {
      set index [lindex $indices $k]
      set part  [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
      set xs [lmap inst $part {lindex [$inst getLocation] 0}]
      set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double([$block getDbUnitsPerMicron])}]
      set columns [expr {max(2, 2 * int(round($width / (2 * $column_width))))}]
      set order [snake_order $part $columns]

      # A synchronizer's first stage must feed its second stage alone, so the
      # last flop that is no first stage goes to the end
      for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        if {![string match $first_stage [[lindex $order $last] getName]]} break
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      set previous [port_net scan_in\[$index\]]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan]
          $output connect $previous
        }
      }

      # The RTL ties scan_out low: move the port onto the chain's last net
      set port [$block findBTerm scan_out\[$index\]]
      if {$port eq "NULL"} { error "scan: no port scan_out\[$index\]" }
      set tie [$port getNet]
      $port disconnect
      $port connect $previous
      if {$tie ne "NULL" && $tie ne $previous} { remove_dead_ties $tie }
      dict set lengths $index [llength $order]
    }
  }
  return $lengths
}

# Remove a tie net that drives nothing any more, with its tie cell
proc remove_dead_ties {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach inst $ties {
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Split located items ({object x y}) into groups of at most size, halving
# along the longer side of their box each time
proc split_by_location {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_by_location [lrange $items 0 $half-1] $size] \
                 [split_by_location [lrange $items $half end] $size]]
}

# Repair buffers a net of thousands of loads spread over the block as a chain
# of long-wire repeaters. Build a tree instead: the loads of the net behind
# the port's buffer are grouped by location, each group gets a buffer at its
# centre, and the buffers are grouped again until the net drives at most
# size of them. Repair then sizes the tree.
proc fanout_tree {port master size} {
  set block [ord::get_db_block]
  set cell  [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "fanout_tree: no cell $master" }

  # Start behind the port's own buffer
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    set net [[$first findITerm Y] getNet]
  }

  # Buffers that placement's repair hung on the net go first
  set buffers {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach branch $frontier {
      foreach iterm [$branch getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend buffers [$inst getName]
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set frontier $next
  }
  # remove_buffers strips every buffer of the design when a name matches
  # nothing, so each name is looked up first
  if {[llength $buffers]} {
    if {[llength [get_cells -quiet $buffers]] != [llength $buffers]} {
      error "fanout_tree: not every buffer on $port is found by name"
    }
    remove_buffers {*}$buffers
    if {[llength $loads] == 1} { set net [[$first findITerm Y] getNet] }
  }

  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm $x $y]
  }

  set level 0
  set count 0
  while {[llength $items] > $size} {
    set drivers {}
    foreach group [split_by_location $items $size] {
      set name ${port}_tree_${level}_[incr count]
      set buffer [odb::dbInst_create $block $cell $name]
      set branch [odb::dbNet_create $block $name]
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setOrigin $x $y
      $buffer setPlacementStatus PLACED
      lappend drivers [list [$buffer findITerm A] $x $y]
    }
    set items $drivers
    incr level
  }
  return $count
}
