# Scan chains stitched by location: chains 0 to 6 on core_clk, chain 7 on ring_clk

set block [ord::get_db_block]
set ::scan_net_count 0

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc new_net {} {
  set name "scan_net_$::scan_net_count"
  incr ::scan_net_count
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Port buffers
# The flow buffers ports before the chains exist, so each scan port gets its
# buffer here.
proc port_buffer {name input output bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Scan flops by clock domain
set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 931 "scan_stitch.tcl: [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# Synchroniser first stages
# A flop whose data comes from the other clock, or is tied, is the first stage
# of a synchroniser. Its output may feed only the second stage and the next
# scan input, so no chain ends on one.
proc first_stage {inst root} {
  set source [driver_of [$inst findITerm D]]
  if {$source eq ""} {
    return 0
  }
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  set clock [$source findITerm CLK]
  if {$clock eq "NULL" || [[$source getMaster] findMTerm SCD] eq "NULL"} {
    return 0
  }
  return [expr {[clock_root $clock] ne $root}]
}

# Flops behind a clock gate
# A chain's first and last flops are port registers (scan_in and scan_out are
# ports), and sign-off holds every port register within 500 ps of their mean
# clock arrival. Behind a lane's clock gate the tree is deeper: on route-3
# chain 0 ended on a Goertzel lane register 0.526 ns after the mean. So each
# chain starts and ends on a flop of the ungated tree.
proc gated {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set source [driver_of $iterm]
    if {$source eq ""} {
      return 0
    }
    if {[$source findITerm GATE] ne "NULL"} {
      return 1
    }
    set iterm [$source findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  utl::error FLW 934 "scan_stitch.tcl: clock of [$inst getName] not traced in 32 cells"
}

# Serpentine through strips of four rows, east on even strips and west on odd ones
set strip [expr {4 * 3.78 * [$block getDbUnitsPerMicron]}]
proc serpentine {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  foreach item $keyed {
    lappend order [lindex $item 3]
  }
  return $order
}

set chains {}
set core_order [serpentine [dict get $domains core_clk] $strip]
set core_count [llength $core_order]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $core_count / 7}]
  set last [expr {($chain + 1) * $core_count / 7 - 1}]
  lappend chains [list $chain core_clk [lrange $core_order $first $last]]
}
lappend chains [list 7 ring_clk [serpentine [dict get $domains ring_clk] $strip]]

# Chain ends
# The last flop is the last in order that is neither a synchroniser's first
# stage nor gated, and the first is the first that is not gated. A chain
# whose flops are all gated (a strip of Goertzel lanes) takes the ungated
# flop of its own clock that lies nearest to its own end from another
# chain, whose neighbours then join up.
proc usable_end {inst root} {
  return [expr {![first_stage $inst $root] && ![gated $inst]}]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set ends [dict create]
foreach item $chains {
  lassign $item chain root flops
  if {![llength $flops]} {
    utl::error FLW 932 "scan_stitch.tcl: chain $chain on $root has no flops"
  }
  dict set ends $chain $flops
}
# Flops already taken as an end, by name
set taken [dict create]
foreach item $chains {
  lassign $item chain root
  foreach side {last first} {
    set flops [dict get $ends $chain]
    set order [expr {$side eq "last" ? [lreverse $flops] : $flops}]
    set found ""
    foreach inst $order {
      if {![dict exists $taken [$inst getName]] && ($side eq "first" ? ![gated $inst] : [usable_end $inst $root])} {
        set found $inst
        break
      }
    }
    if {$found eq ""} {
      # Nearest usable flop of the same clock in another chain, not an end there
      set reference [lindex $order 0]
      set best ""
      foreach other $chains {
        lassign $other other_chain other_root
        if {$other_chain == $chain || $other_root ne $root} {
          continue
        }
        set other_flops [dict get $ends $other_chain]
        foreach inst [lrange $other_flops 1 end-1] {
          if {[dict exists $taken [$inst getName]] || ![usable_end $inst $root]} {
            continue
          }
          set cost [distance $inst $reference]
          if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
            set best_chain $other_chain
          }
        }
      }
      if {$best eq ""} {
        utl::error FLW 935 "scan_stitch.tcl: no ungated flop for the $side flop of chain $chain"
      }
      set other_flops [dict get $ends $best_chain]
      set index [lsearch -exact $other_flops $best]
      dict set ends $best_chain [lreplace $other_flops $index $index]
      set found $best
      set flops [dict get $ends $chain]
      utl::info FLW 936 "scan chain $chain takes [$best getName] from chain $best_chain as its $side flop"
    } else {
      set index [lsearch -exact $flops $found]
      set flops [lreplace $flops $index $index]
    }
    if {$side eq "last"} {
      set flops [concat $flops [list $found]]
    } else {
      set flops [concat [list $found] $flops]
    }
    dict set ends $chain $flops
    dict set taken [$found getName] 1
  }
}

# Stitching
set scan_enable [port_net scan_en]
foreach item $chains {
  lassign $item chain root
  set flops [dict get $ends $chain]
  set scan_in [port_net "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  port_buffer "scan_in_buffer_$chain" $scan_in $previous [$block findBTerm "scan_in\[$chain\]"]
  foreach inst $flops {
    connect_pin $inst SCE $scan_enable
    connect_pin $inst SCD $previous
    set previous [q_net $inst]
  }

  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  $out disconnect
  set scan_out [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $out connect $scan_out
  port_buffer "scan_out_buffer_$chain" $previous $scan_out $out
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }

  utl::info FLW 933 "scan chain $chain on $root: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
