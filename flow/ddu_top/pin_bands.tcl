# ============================================================================
# pin_bands.tcl : west and east edge bands kept free of pins
# ============================================================================

# The top grid's M6 straps (pdn.tcl) reach the west and east edges: pairs
# of 0.288 um, 0.096 um apart, every 4.32 um with the first pair's VSS
# centred at 1.08 um. A pin on M6 within spacing of a pair breaks M6
# spacing or shorts to it, so pins keep 0.15 um clear of each pair's band
# on both edges (M4 pins in the band are given up with them). Returns the
# -exclude arguments of place_pins between the heights low and high.
proc strap_band_excludes {low_limit high_limit} {
  set strap_pitch 4.32
  set strap_low   [expr {1.08 - 0.144 - 0.15}]
  set strap_high  [expr {1.08 - 0.144 + 0.672 + 0.15}]
  set bands {}
  for {set base 0.0} {$base < $high_limit} {set base [expr {$base + $strap_pitch}]} {
    set low  [expr {$base + $strap_low}]
    set high [expr {$base + $strap_high}]
    if {$high < $low_limit || $low > $high_limit} { continue }
    lappend bands -exclude left:[format %.3f $low]-[format %.3f $high]
    lappend bands -exclude right:[format %.3f $low]-[format %.3f $high]
  }
  return $bands
}
