# Scan chains of a database, traced from scan_in to scan_out

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_WORK)/netlist.v
set block [ord::get_db_block]
set failures 0

# Buffers, inverters and delay cells are passed through
proc through {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] eq "BLOCK"} {
    return ""
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return ""
}

# Scan inputs and scan outputs reached from a net
proc scan_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pair [through $inst]
    if {[llength $pair]} {
      lappend loads {*}[scan_loads [[lindex $pair 1] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $inst
    }
  }
  return $loads
}

# Clock port behind a clock pin, through the tree and the clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set pair [through $driver]
    if {[llength $pair]} {
      set iterm [lindex $pair 0]
    } elseif {[$driver findITerm CLK] ne "NULL"} {
      set iterm [$driver findITerm CLK]
    } else {
      return [$driver getName]
    }
  }
  return "none"
}

# Chains
set plusargs {}
set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain < 7 ? "core_clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set problem ""
  while {$problem eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      if {$load ne "scan_out\[$chain\]"} {
        set problem "ends at $load"
      }
      break
    }
    set name [$load getName]
    if {[dict exists $on_chain $name]} {
      set problem "$name is also on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    set root [clock_root [$load findITerm CLK]]
    if {$root ne $expected} {
      puts "chain $chain: $name is clocked from $root"
      incr failures
    }
    incr length
    set net [[$load findITerm Q] getNet]
  }
  if {$problem ne ""} {
    puts "chain $chain: $problem"
    incr failures
  }
  lappend plusargs "+length$chain=$length"
}

# Flops on and off the chains
# Clock gates are latches that test_mode holds open, so they are left off.
# Any flop off a chain has no known reason to be there and fails the check.
proc grouped {count} {
  regsub -all {\d(?=(\d{3})+$)} $count {&,}
}

set flops 0
set gates {}
set stray {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK"} {
    continue
  }
  if {[$master getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$inst getName]
    continue
  }
  incr flops
  if {![dict exists $on_chain [$inst getName]]} {
    lappend stray "[$inst getName] ([$master getName])"
  }
}

puts "flops on chains: [grouped [dict size $on_chain]] of [grouped $flops]"
puts "off the chains: [llength $gates] sg13g2_slgcp_1 clock-gate latches, held open by test_mode"
foreach name [lrange $stray 0 19] {
  puts "off the chains: $name, no known reason"
}
if {[llength $stray] > 20} {
  puts "off the chains: [expr {[llength $stray] - 20}] more flops, no known reason"
}
if {[llength $stray]} {
  incr failures
}

set file [open $::env(SCAN_WORK)/chains.args w]
puts $file [join $plusargs " "]
close $file
exit [expr {$failures > 0}]
