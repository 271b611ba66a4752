# Instance boxes of a saved stage for the unit picture. Synthesis keeps the
# unit in the names of registers only, so other cells are drawn alike. The
# late change's cells (eco_* and the overflow flops) form a unit of their own.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match "*fill*" [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match eco_* $name] || [string match u_accumulator.overflow_* $name]} {
    set unit eco
  } elseif {[regexp {^u_goertzel_bank\.g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    set unit lane$lane
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> top]} {
    set unit $top
  } else {
    set unit cells
  }
  set box [$inst getBBox]
  puts $out "$unit [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}
close $out
