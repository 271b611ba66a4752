# Tie cells of the SRAM pins
# The placer pulls a tie cell that only holds a macro's BIST pin into the
# crowded rows beyond the macro, and the long wire from its weak output
# breaks the pin's slew limit at the fast corner. Each such tie is put
# beside its pin, just outside the keep-out, and legalised from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {int(12.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "BLOCK"} {
          set pin $load
        }
      }
    }
  }
  if {$pin eq ""} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  set box [[$pin getInst] getBBox]
  set below [expr {$y - [$box yMin]}]
  set above [expr {[$box yMax] - $y}]
  if {$below <= $above} {
    set y [expr {[$box yMin] - $clearance}]
  } else {
    set y [expr {[$box yMax] + $clearance}]
  }
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 963 "$moved tie cells of macro pins put beside their pins"
detailed_placement
