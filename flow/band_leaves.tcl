# Clock leaves with room in each accumulator band
# The late change adds four flops to each band on existing leaves, and the
# fanout limit of 8 binds clock nets, so each band needs four leaves under 8
# sinks.
set block [ord::get_db_block]
proc bank_box {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_accumulator.g_bank?${index}?.*" [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] getType] eq "BLOCK"} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 954 "no accumulator bank $index"
}
# The new flop takes add_valid every cycle, so its leaf must come from the
# core clock without a clock gate above it
proc ungated_core_leaf {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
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
      if {$sinks < 8 && [ungated_core_leaf $inst]} {
        incr room
      }
    }
  }
  utl::info FLW 955 "$band accumulator band: $leaves clock leaves, $room of them ungated core_clk leaves under 8 sinks"
  # Two flag flops and two saturation flops join each band
  if {$room < 4} {
    utl::error FLW 956 "$band accumulator band has $room ungated core_clk leaves under 8 sinks, not the 4 that the late change takes"
  }
}
