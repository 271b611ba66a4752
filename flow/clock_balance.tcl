# Delay chains shortened against the sized tree
# The tree builder balances its branches with delay buffers, on the delays of
# the buf_2 to buf_8 tree that it built. The sizing that follows speeds the
# branches up by different amounts, and the delay buffers stay. On route-9's
# tree the registers came 2.48 to 3.38 ns after the port at slow on
# placement estimates, 72 delay buffers in all, the free-running register
# tree behind 13 of them at a mean of 3.15 ns against 2.81 for all
# registers; once routed, six of its scan chain ends missed the port
# register skew limit (0.665 ns against 0.5).
#
# The floor is the earliest arrival of a register with no delay buffer
# above it, which no removal can change. Each round times the tree afresh
# and takes out, from the root down, every delay buffer whose registers all
# stay at or after the floor without it (its own delay taken off each), and
# whose driver then keeps to the fanout limit of 8. A buffer below one taken
# out in the round waits for the next round's timing.

set block [ord::get_db_block]
set balance_fanout 8

proc is_clock_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

# Output terminal of a cell of the tree: buffer, inverter or clock gate
proc tree_output {inst} {
  foreach name {X Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Register clock pins below a net of the tree, through buffers, inverters
# and clock gates; SRAMs are left out, since they are hung on the tree again
# after this
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} {
        continue
      }
      if {[$master isSequential] && ![is_clock_gate $inst]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set out [tree_output $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
  return $found
}

proc slow_arrival_of {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Delay buffers of the tree with their depth below the clock port
proc delay_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set depth 0
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && $depth < 100} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      incr depth
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    lappend found [list $depth $inst]
  }
  return [lsort -integer -index 0 $found]
}

# Registers of the core_clk tree
proc core_registers {} {
  set found [dict create]
  set root [[[ord::get_db_block] findBTerm core_clk] getNet]
  foreach name [registers_below $root] {
    dict set found $name 1
  }
  return $found
}

# Registers with no delay buffer above them set the floor
proc balance_floor {} {
  set below_delay [dict create]
  foreach entry [delay_buffers] {
    set inst [lindex $entry 1]
    foreach pin [registers_below [[$inst findITerm X] getNet]] {
      dict set below_delay $pin 1
    }
  }
  set floor ""
  foreach name [dict keys [core_registers]] {
    if {[dict exists $below_delay $name]} {
      continue
    }
    set arrival [slow_arrival_of $name]
    if {$arrival ne "" && ($floor eq "" || $arrival < $floor)} {
      set floor $arrival
    }
  }
  return $floor
}

proc register_spread {} {
  set times {}
  foreach name [dict keys [core_registers]] {
    set arrival [slow_arrival_of $name]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  set times [lsort -real $times]
  return [list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}

estimate_parasitics -placement
lassign [register_spread] first mean last
utl::info FLW 944 [format "before balancing: %d delay buffers, core_clk registers %.3f to %.3f ns at slow, mean %.3f ns" \
  [llength [delay_buffers]] $first $last $mean]

set removed_all 0
for {set round 1} {$round <= 20} {incr round} {
  set floor [balance_floor]
  if {$floor eq ""} {
    utl::error FLW 945 "no register without a delay buffer above it, so no floor for the balance"
  }
  set waiting [dict create]
  set removed 0
  foreach entry [delay_buffers] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    if {[dict exists $waiting $name]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    set pins [registers_below $out_net]
    if {![llength $pins]} {
      continue
    }
    set delay [expr {[slow_arrival_of $name/X] - [slow_arrival_of $name/A]}]
    set earliest ""
    foreach pin $pins {
      set arrival [slow_arrival_of $pin]
      if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
      }
    }
    if {$earliest eq "" || $earliest - $delay < $floor} {
      continue
    }
    if {[sink_count $in_net] - 1 + [sink_count $out_net] > $balance_fanout} {
      continue
    }
    # Delay buffers below this one wait for the next round
    set queue [list $out_net]
    while {[llength $queue]} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set below [$iterm getInst]
        if {[string match delaybuf_* [$below getName]]} {
          dict set waiting [$below getName] 1
        }
        set out [tree_output $below]
        if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$below getMaster] getType] ne "BLOCK"} {
          lappend queue [$out getNet]
        }
      }
    }
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
  estimate_parasitics -placement
  incr removed_all $removed
  lassign [register_spread] first mean last
  utl::info FLW 946 [format "balance round %d: floor %.3f ns, %d delay buffers taken out, registers %.3f to %.3f ns, mean %.3f ns" \
    $round $floor $removed $first $last $mean]
  if {!$removed} {
    break
  }
}
utl::info FLW 947 "$removed_all delay buffers taken out, [llength [delay_buffers]] left"
