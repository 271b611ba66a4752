# Wire and via RC by corner
# Sign-off extracts the slow corner with 12% more capacitance than typical
# and the fast corner with 12% less, at the same resistance. The platform's
# values are fitted to typical extraction, so each corner's estimate is
# scaled the same way, and placement, tree and routing repair see the
# loads that sign-off will see.
source $::env(PLATFORM_DIR)/setRC.tcl

set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set capacitance_scale {slow 1.12 fast 0.88}
foreach corner [sta::scenes] {
  if {![dict exists $capacitance_scale $corner]} {
    continue
  }
  set scale [dict get $capacitance_scale $corner]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
