# Clock leaves with room in each accumulator band
# The late change adds one flop to each band on an existing leaf, and the
# fanout limit of 8 binds clock nets, so each band needs a leaf under 8 sinks.
set block [ord::get_db_block]
proc bank_box {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_accumulator.g_bank?${index}?.*" [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] getType] eq "BLOCK"} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 954 "no accumulator bank $index"
}
foreach {band upper lower} {even 0 2 odd 1 3} {
  set top [[bank_box $upper] yMin]
  set bottom [[bank_box $lower] yMax]
  set room 0
  set leaves 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y < $bottom || $y > $top} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      incr leaves
      if {$sinks < 8} {
        incr room
      }
    }
  }
  utl::info FLW 955 "$band accumulator band: $leaves clock leaves, $room under 8 sinks"
  if {!$room} {
    utl::error FLW 956 "$band accumulator band has no clock leaf under 8 sinks"
  }
}
