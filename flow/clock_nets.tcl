# Nets of the clock tree, from the clock ports down to the registers

# Clock gates are latches too, and count as branches
proc is_register {master} {
  expr {[$master isSequential] && ![string match *lgcp* [$master getName]]}
}

# A buffer whose output is open is one of the tree builder's dummy loads
proc drives_loads {inst} {
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]] && ![string match *lgcp* [$master getName]]} {
    return 0
  }
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

proc clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach port {core_clk ring_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master] || [$master getType] eq "BLOCK"} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [dict values $found]
}
