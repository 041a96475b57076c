# ============================================================================
# fanout_tree.tcl : buffer trees by location for wide internal nets
# ============================================================================

# The loads of a net are grouped by location (split_by_location of
# flow/common/scan.tcl), each group gets a buffer at its centre, and the
# buffers are grouped again until the net drives at most size of them.
# Returns the buffers added. Repair then sizes the tree.
proc net_fanout_tree {net prefix master size} {
  set block [ord::get_db_block]
  set cell  [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "net_fanout_tree: no cell $master" }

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
      set name ${prefix}_tree_${level}_[incr count]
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

# Nets within the given logic depth behind a port that drive more than
# size loads
proc wide_nets_behind {port depth size} {
  set block [ord::get_db_block]
  set frontier [list [[$block findBTerm $port] getNet]]
  set seen {}
  set wide {}
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] > $size} { lappend wide $net }
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set frontier $next
  }
  return $wide
}
