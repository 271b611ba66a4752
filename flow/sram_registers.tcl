# SRAM read registers beside their pins
# An SRAM's clock-to-output is 5.61 ns at slow, so the wire from A_DOUT to
# the register that takes it decides the read path. The placer pulls these
# registers towards the logic that they feed, and on route-12 some sat
# 750 um from their pins behind three repeaters (0.66 ns). Each register
# driven straight from A_DOUT is moved to just outside the macro's keep-out,
# facing its pin, before the chains are stitched and the cells legalised.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {int(3.78 * $dbu)}]
# 1 um outside the macros' 10 um keep-out (MACRO_PLACE_HALO)
set clearance [expr {int(11.0 * $dbu)}]

set moved 0
set distance_before 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set slot 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {![$load isInputSignal] || ![[$register getMaster] isSequential]} {
        continue
      }
      lassign [$register getLocation] x y
      set distance_before [expr {$distance_before + (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]

      # Two rows outside the keep-out on the pin's side, alternating
      set offset [expr {$clearance + ($slot % 2) * $row_height}]
      if {$pin_y < $middle_y} {
        set new_y [expr {[$box yMin] - $offset - $row_height}]
      } else {
        set new_y [expr {[$box yMax] + $offset}]
      }
      set width [[$register getMaster] getWidth]
      $register setLocation [expr {$pin_x - $width / 2}] $new_y
      incr slot
      incr moved
    }
  }
}
if {!$moved} {
  utl::error FLW 925 "no SRAM read register found"
}
utl::info FLW 926 [format "%d SRAM read registers moved beside their pins, %.0f um from them on average before" $moved [expr {$distance_before / $moved}]]
