# core_clk tree, built before the tree builder runs
# Every clock gate is cloned into one gate for each group of at most eight
# of its registers, and the free-running registers get a leaf buffer for
# each such group, so that every register sits one cell below a leaf driver.
# The leaf drivers are then split top down into equal parts by position, a
# buffer at each part's centre, with the same number of levels everywhere,
# and a trunk of buffers runs from the west-edge pin to the root. The tree
# builder then builds only the ring_clk tree.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set trunk_step [expr {800 * $dbu}]
set leaf_diameter [expr {100 * $dbu}]

# Parts of equal size along the longer side, halved until each has its share
# Where a macro row parts the items, the cut follows the row instead, if
# each side fits its share of parts at capacity items a part. Only Metal5
# crosses a macro, east to west, so a part that straddles a row is wired
# round its end: on a trial on route-12's placement such level-4 nets in the
# accumulator bands came 0.7 ns late.
proc macro_cut {items parts capacity} {
  set best ""
  set best_balance 0.0
  set count [llength $items]
  foreach box $::tree_macros {
    lassign $box x0 y0 x1 y1
    foreach axis {1 0} {
      set low 0
      set high 0
      set across 0
      foreach item $items {
        lassign $item x y
        set along [expr {$axis ? $x : $y}]
        set position [expr {$axis ? $y : $x}]
        if {$along >= [expr {$axis ? $x0 : $y0}] && $along <= [expr {$axis ? $x1 : $y1}]} {
          if {$position < [expr {$axis ? $y0 : $x0}]} {
            incr low
          } elseif {$position > [expr {$axis ? $y1 : $x1}]} {
            incr high
          }
        }
      }
      if {!$low || !$high} {
        continue
      }
      set middle [expr {$axis ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
      set below {}
      set above {}
      foreach item $items {
        if {[lindex $item $axis] < $middle} {
          lappend below $item
        } else {
          lappend above $item
        }
      }
      set share [expr {double([llength $below]) / $count}]
      set below_parts [expr {max(1, min($parts - 1, int(round($parts * $share))))}]
      if {[llength $below] > $below_parts * $capacity || [llength $above] > ($parts - $below_parts) * $capacity} {
        continue
      }
      set balance [expr {min($share, 1.0 - $share)}]
      if {$balance > $best_balance} {
        set best_balance $balance
        set best [list $below $below_parts $above [expr {$parts - $below_parts}]]
      }
    }
  }
  return $best
}

proc split_parts {items parts capacity} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set cut [macro_cut $items $parts $capacity]
  if {$cut ne ""} {
    lassign $cut below below_parts above above_parts
    return [concat [split_parts $below $below_parts $capacity] [split_parts $above $above_parts $capacity]]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first_parts [expr {$parts / 2}]
  set cut [expr {int(round([llength $sorted] * double($first_parts) / $parts))}]
  return [concat [split_parts [lrange $sorted 0 [expr {$cut - 1}]] $first_parts $capacity] \
                 [split_parts [lrange $sorted $cut end] [expr {$parts - $first_parts}] $capacity]]
}

proc centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Leaf groups of at most limit sinks within diameter of each other
# A group over the limit is halved at its median. One within the limit but
# too wide is cut at its widest gap, so that a stray register gets a leaf
# of its own rather than a long wire.
proc leaf_groups {items limit diameter} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && $width + $height <= $diameter} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  if {[llength $items] > $limit} {
    set cut [expr {[llength $sorted] / 2}]
  } else {
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
  }
  return [concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $diameter] \
                 [leaf_groups [lrange $sorted $cut end] $limit $diameter]]
}

proc sink_item {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y $iterm]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc place_at {inst location} {
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set ::tree_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set root_net [[$block findBTerm core_clk] getNet]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_1]

# Sinks of the root net
set free_sinks {}
set gates {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isSequential]} {
    lappend free_sinks [sink_item $iterm]
  } else {
    utl::error FLW 930 "core_clk drives [$inst getName], neither a register nor a clock gate"
  }
}

# Gate clones
# The original gate keeps the first group. Its enable and test pins are
# shared by every clone, so all of them open and close on the same edge.
set leaf_drivers {}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      if {![[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        utl::error FLW 931 "[$gate getName] drives [[$iterm getInst] getName], which is not a register"
      }
      lappend sinks [sink_item $iterm]
    }
  }
  set groups [leaf_groups $sinks $fanout_limit $leaf_diameter]
  set index 0
  foreach group $groups {
    if {[llength $group] > $fanout_limit} {
      utl::error FLW 932 "[$gate getName]: a group of [llength $group] registers"
    }
    if {$index == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      foreach pin {GATE SCE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_clock_net "[$gated_net getName]_clone$index"]
      [$driver findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    place_at $driver [centre $group]
    lappend leaf_drivers [list {*}[centre $group] [$driver findITerm CLK]]
    incr index
  }
}
utl::info FLW 933 "[llength $gates] clock gates, $clones clones, groups of at most $fanout_limit registers within [expr {$leaf_diameter / $dbu}] um"

# Leaf buffers of the free-running registers
# A buf_1, whose delay comes nearer a clock gate's than a buf_2's: on a trial
# on route-12's placement the free-running registers came 0.09 ns ahead of
# the gated ones behind buf_2 leaves. The sizing takes it up where its edge
# is slow.
set index 0
foreach group [leaf_groups $free_sinks $fanout_limit $leaf_diameter] {
  if {[llength $group] > $fanout_limit} {
    utl::error FLW 934 "a group of [llength $group] free-running registers"
  }
  set buffer [odb::dbInst_create $block $leaf_master "clkleaf_$index"]
  set net [new_clock_net "clknet_leaf_$index"]
  [$buffer findITerm X] connect $net
  foreach item $group {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  place_at $buffer [centre $group]
  lappend leaf_drivers [list {*}[centre $group] [$buffer findITerm A]]
  incr index
}
utl::info FLW 935 "$index leaf buffers for [llength $free_sinks] free-running registers"

# SRAM clocks
# Each SRAM clock pin joins the leaf drivers, so that it hangs on a
# last-level net and is clocked one leaf stage ahead of the registers that
# take its read data, which sit beside its pins (sram_registers.tcl) on
# gated leaves of their own. The SRAM's clock-to-output is 5.61 ns at slow,
# and the read path needs about 0.25 ns of that lead.
foreach entry $::sram_clock_pins {
  set pin [[$block findInst [lindex $entry 0]] findITerm A_CLK]
  lassign [$pin getAvgXY] found x y
  lappend leaf_drivers [list $x $y $pin]
}

# Levels above the leaf drivers
# Each node splits its drivers into the same number of parts, the next
# whole root of what is left for its levels, so that parts stay alike in
# size and every leaf driver is the same number of buffers below the root.
set levels [expr {int(ceil(log([llength $leaf_drivers]) / log($fanout_limit) - 1e-9))}]
set ::tree_masters [dict create 1 sg13g2_buf_16 2 sg13g2_buf_16 3 sg13g2_buf_16]
set ::tree_buffers [dict create]

proc build_level {items level levels} {
  set fanout_limit 8
  set master_name sg13g2_buf_8
  if {[dict exists $::tree_masters $level]} {
    set master_name [dict get $::tree_masters $level]
  }
  set index [expr {[dict exists $::tree_buffers $level] ? [dict get $::tree_buffers $level] : 0}]
  dict set ::tree_buffers $level [expr {$index + 1}]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] "clktree_${level}_$index"]
  set net [new_clock_net "clknet_tree_${level}_$index"]
  [$buffer findITerm X] connect $net

  set remaining [expr {$levels - $level + 1}]
  if {$remaining <= 1} {
    set children $items
  } else {
    set capacity [expr {int(pow($fanout_limit, $remaining - 1))}]
    set parts [expr {int(ceil(pow([llength $items], 1.0 / $remaining) - 1e-9))}]
    set parts [expr {max($parts, int(ceil(double([llength $items]) / $capacity)))}]
    # The root takes the four quadrants only, whose buffers sit 600 um or
    # more from it, when the levels below can take the rest with room
    if {$level == 1 && $parts > 4 && 4 * $capacity >= 1.2 * [llength $items]} {
      set parts 4
    }
    if {$parts > $fanout_limit} {
      utl::error FLW 939 "tree level $level: [llength $items] drivers for $remaining levels"
    }
    set children {}
    foreach part [split_parts $items $parts $capacity] {
      lappend children [build_level $part [expr {$level + 1}] $levels]
    }
  }
  if {[llength $children] > $fanout_limit} {
    utl::error FLW 936 "tree level $level: [llength $children] children"
  }
  foreach child $children {
    [lindex $child 2] disconnect
    [lindex $child 2] connect $net
  }
  set location [centre $children]
  place_at $buffer $location
  return [list {*}$location [$buffer findITerm A]]
}
set root [build_level $leaf_drivers 1 $levels]
utl::info FLW 937 "$levels levels above the leaf drivers: [dict values $::tree_buffers] buffers by level"

# Trunk from the pin
# One buffer beside the pin, and one more for each trunk_step of Manhattan
# distance to the root, along x first
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
lassign $root root_x root_y root_pin
set start_x [expr {max($pin_x, [[$block getCoreArea] xMin])}]
set run_x [expr {abs($root_x - $start_x)}]
set distance [expr {$run_x + abs($root_y - $pin_y)}]
set trunk_buffers [expr {max(1, int(ceil(double($distance) / $trunk_step)))}]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set driven $root_pin
for {set step [expr {$trunk_buffers - 1}]} {$step >= 0} {incr step -1} {
  set travelled [expr {$distance * double($step) / $trunk_buffers}]
  if {$travelled <= $run_x} {
    set x [expr {$start_x + ($root_x >= $start_x ? 1 : -1) * $travelled}]
    set y $pin_y
  } else {
    set x $root_x
    set y [expr {$pin_y + ($root_y >= $pin_y ? 1 : -1) * ($travelled - $run_x)}]
  }
  set buffer [odb::dbInst_create $block $trunk_master "clktrunk_$step"]
  set net [new_clock_net "clknet_trunk_$step"]
  [$buffer findITerm X] connect $net
  $driven disconnect
  $driven connect $net
  place_at $buffer [list [expr {int($x)}] [expr {int($y)}]]
  set driven [$buffer findITerm A]
}
$driven connect $root_net
utl::info FLW 938 "$trunk_buffers trunk buffers over [format %.0f [expr {$distance / double($dbu)}]] um"

# The tree builder builds ring_clk alone
set ring_net [[$block findBTerm ring_clk] getNet]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [$ring_net getName]]]
