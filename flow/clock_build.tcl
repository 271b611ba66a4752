# core_clk tree, built before the tree builder runs
# Every clock gate is cloned into one gate for each group of at most 16 of
# its registers, each group fed through buf_2 leaves of at most eight, and
# the free-running registers get a leaf driver for each such group, so that
# every register sits two cells below a leaf driver.
# The leaf drivers are then split top down into equal parts by position, a
# buffer at each part's centre, with the same number of levels everywhere,
# and a trunk of buffers runs from the west-edge pin to the root. The tree
# builder then builds only the ring_clk tree.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set trunk_step [expr {800 * $dbu}]
set leaf_diameter [expr {100 * $dbu}]
set group_limit 16
set group_diameter [expr {200 * $dbu}]

# Parts of equal size along the longer side, halved until each has its share
# Where a macro row parts the items, the cut follows the row instead, if
# each side fits its share of parts at capacity items a part. Only Metal5
# crosses a macro, east to west, so a part that straddles a row is wired
# round its end: on a trial on route-12's placement such level-4 nets in the
# accumulator bands came 0.7 ns late.
# Where the shares don't fit, the cut takes the parts that each side needs,
# drawing the extra ones from the free sinks of the buffer being split
# (::spare_parts). On route-20 the west end of the odd band had 2 parts for
# 94 items above banks 3 and 7 and 12 below them, so both level-3 nets
# straddled the row, and the one that was routed round the row's east end
# and the result store brought 22 registers 0.20 ns of wire and a 0.41 ns
# edge (latest register 2.111 ns at sign-off).
# An item is {x y pins weight}: a leaf driver's clock pin (weight 1), a
# built buffer's input, or an SRAM's group of pins, each of which takes a
# sink of the last-but-one level and so weighs a whole last-level net
proc weight {items} {
  set total 0
  foreach item $items {
    incr total [expr {[llength $item] > 3 ? [lindex $item 3] : 1}]
  }
  return $total
}

proc macro_cut {items parts capacity} {
  set best ""
  set best_balance 0.0
  set parted 0
  set count [weight $items]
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
      set parted 1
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
      set share [expr {double([weight $below]) / $count}]
      set below_parts [expr {max(1, min($parts - 1, int(round($parts * $share))))}]
      set above_parts [expr {$parts - $below_parts}]
      if {[weight $below] > $below_parts * $capacity || [weight $above] > $above_parts * $capacity} {
        set below_parts [expr {max(1, int(ceil(double([weight $below]) / $capacity)))}]
        set above_parts [expr {max(1, int(ceil(double([weight $above]) / $capacity)))}]
        if {$below_parts + $above_parts > $parts + $::spare_parts} {
          continue
        }
      }
      set balance [expr {min($share, 1.0 - $share)}]
      if {$balance > $best_balance} {
        set best_balance $balance
        set best [list $below $below_parts $above $above_parts]
      }
    }
  }
  if {$parted && $best eq ""} {
    incr ::row_straddles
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
    incr ::spare_parts [expr {$parts - $below_parts - $above_parts}]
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
  set wanted [expr {[weight $sorted] * double($first_parts) / $parts}]
  set cut 0
  set running 0
  foreach item $sorted {
    set step [weight [list $item]]
    if {$cut > 0 && $running + $step / 2.0 > $wanted} {
      break
    }
    incr running $step
    incr cut
  }
  set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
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

set ::row_straddles 0
set ::tree_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set root_net [[$block findBTerm core_clk] getNet]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_2]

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

# Read registers by SRAM
# Groups never mix the read registers of two SRAMs, because each SRAM's
# leaf drivers later hang beside its own clock pin.
proc read_registers {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set queue [list [$iterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $queue]} {incr depth} {
      set next {}
      foreach net $queue {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          if {[[$inst getMaster] isSequential]} {
            lappend found [$inst getName]
          } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm X] getNet]
          }
        }
      }
      set queue $next
    }
  }
  return [lsort -unique $found]
}

set read_owner [dict create]
foreach entry $::sram_clock_pins {
  foreach name [read_registers [$block findInst [lindex $entry 0]]] {
    dict set read_owner $name [lindex $entry 0]
  }
}

proc driver_groups {sinks read_owner group_limit group_diameter} {
  set buckets [dict create]
  foreach item $sinks {
    set name [[[lindex $item 2] getInst] getName]
    set owner [expr {[dict exists $read_owner $name] ? [dict get $read_owner $name] : ""}]
    dict lappend buckets $owner $item
  }
  set groups {}
  dict for {owner items} $buckets {
    set groups [concat $groups [leaf_groups $items $group_limit $group_diameter]]
  }
  return $groups
}

# Leaf buffers of one driver's group, buf_2 each, on nets named after the
# driver's output net
proc leaf_buffers {group driver_net prefix limit diameter} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set index 0
  foreach part [leaf_groups $group $limit $diameter] {
    set suffix [expr {$index ? $index : ""}]
    set buffer [odb::dbInst_create $block $master "${prefix}_leaf$suffix"]
    set leaf_net [new_clock_net "[$driver_net getName]_leaf$suffix"]
    [$buffer findITerm X] connect $leaf_net
    [$buffer findITerm A] connect $driver_net
    foreach item $part {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    place_at $buffer [centre $part]
    incr index
  }
  return $index
}

# Gate clones
# The original gate keeps the first group. Its enable and test pins are
# shared by every clone, so all of them open and close on the same edge.
# Each gate drives its registers through buf_2 leaves beside them: a
# sg13g2_slgcp_1 driving eight registers gave edges of 0.35 ns at slow on a
# trial, over the 150 ps clock-pin limit at typical. Groups of 16 within
# 200 um took route-14's 1,499 gates to about 700, since each gate's clock
# pin toggles in every cycle (2.6 uW at 160 MHz) and loads the tree above.
set leaf_drivers {}
set gated_leaves [dict create]
set clones 0
set leaves 0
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
  set index 0
  foreach group [driver_groups $sinks $read_owner $group_limit $group_diameter] {
    if {[llength $group] > $group_limit} {
      utl::error FLW 932 "[$gate getName]: a group of [llength $group] registers"
    }
    if {$index == 0} {
      set driver $gate
      set gate_net $gated_net
    } else {
      set driver [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      foreach pin {GATE SCE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gate_net [new_clock_net "[$gated_net getName]_clone$index"]
      [$driver findITerm GCLK] connect $gate_net
      incr clones
    }
    foreach item $group {
      dict set gated_leaves [[[lindex $item 2] getInst] getName] $driver
    }
    incr leaves [leaf_buffers $group $gate_net [$driver getName] $fanout_limit $leaf_diameter]
    place_at $driver [centre $group]
    lappend leaf_drivers [list {*}[centre $group] [$driver findITerm CLK]]
    incr index
  }
}
utl::info FLW 933 "[llength $gates] clock gates, $clones clones, groups of at most $group_limit registers within [expr {$group_diameter / $dbu}] um, $leaves buf_2 leaves of at most $fanout_limit registers within [expr {$leaf_diameter / $dbu}] um"

# Leaf drivers of the free-running registers
# A buf_2 leaf driver stands where a gate stands above every gated group,
# so that every register is two cells below the last level of the tree.
set index 0
set leaves 0
foreach group [driver_groups $free_sinks $read_owner $group_limit $group_diameter] {
  if {[llength $group] > $group_limit} {
    utl::error FLW 934 "a group of [llength $group] free-running registers"
  }
  set driver [odb::dbInst_create $block $leaf_master "clkleaf_$index"]
  set driver_net [new_clock_net "clknet_leaf_$index"]
  [$driver findITerm X] connect $driver_net
  foreach item $group {
    dict set gated_leaves [[[lindex $item 2] getInst] getName] $driver
  }
  incr leaves [leaf_buffers $group $driver_net "clkleaf_$index" $fanout_limit $leaf_diameter]
  place_at $driver [centre $group]
  lappend leaf_drivers [list {*}[centre $group] [$driver findITerm A]]
  incr index
}
utl::info FLW 935 "$index leaf drivers and $leaves leaf buffers for [llength $free_sinks] free-running registers"

# SRAM groups
# The leaf drivers of an SRAM's read registers hang on SRAM buffers
# (clksram, at most four each), which stand in for the last level, and
# those buffers' inputs and the SRAM's clock pin form one item of the split,
# so they share a net of the level above. Every read register then comes
# one SRAM buffer and one leaf stage after its SRAM, about 0.45 ns at slow,
# at the depth of every other register, where the read path needs 0.24 ns
# (clock-to-output 5.61 ns at slow). On a trial where the SRAMs were leaf
# drivers among the rest, read registers on other nets came 0.02 to 0.2 ns
# after their SRAM.
set sram_master [[ord::get_db] findMaster sg13g2_buf_16]
set sram_items {}
set taken [dict create]
set sram_index 0
foreach entry $::sram_clock_pins {
  set sram [$block findInst [lindex $entry 0]]
  set owners {}
  foreach name [read_registers $sram] {
    if {[dict exists $gated_leaves $name]} {
      lappend owners [dict get $gated_leaves $name]
    }
  }
  set owners [lsort -unique $owners]
  set drivers {}
  foreach item $leaf_drivers {
    set owner [[lindex $item 2] getInst]
    if {[lsearch -exact $owners $owner] >= 0 && ![dict exists $taken [$owner getName]]} {
      lappend drivers $item
      dict set taken [$owner getName] 1
    }
  }
  if {![llength $drivers]} {
    utl::error FLW 920 "[$sram getName]: no leaf driver of its read registers"
  }
  # At most four leaf drivers for each SRAM buffer, since the read
  # registers line the macro's 417 to 784 um pin edge
  set pins {}
  set ::spare_parts 0
  foreach part [split_parts $drivers [expr {([llength $drivers] + 3) / 4}] 4] {
    set buffer [odb::dbInst_create $block $sram_master "clksram_$sram_index"]
    set net [new_clock_net "clknet_sram_$sram_index"]
    [$buffer findITerm X] connect $net
    foreach item $part {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $net
    }
    place_at $buffer [centre $part]
    lappend pins [list {*}[centre $part] [$buffer findITerm A]]
    incr sram_index
  }
  set clock_pin [$sram findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found x y
  lappend pins [list $x $y $clock_pin]
  set group_pins {}
  foreach pin $pins {
    lappend group_pins [lindex $pin 2]
  }
  lappend sram_items [list {*}[centre $pins] $group_pins [expr {$fanout_limit * [llength $group_pins]}] sram]
  utl::info FLW 921 "[$sram getName]: [llength [read_registers $sram]] read registers on [llength $drivers] leaf drivers, [expr {[llength $pins] - 1}] SRAM buffers"
}
set remaining_drivers {}
foreach item $leaf_drivers {
  if {![dict exists $taken [[[lindex $item 2] getInst] getName]]} {
    lappend remaining_drivers $item
  }
}
set leaf_drivers [concat $remaining_drivers $sram_items]

# Levels above the leaf drivers
# Each node splits its drivers into the same number of parts, the next
# whole root of what is left for its levels, so that parts stay alike in
# size and every leaf driver is the same number of buffers below the root.
set levels [expr {int(ceil(log([weight $leaf_drivers]) / log($fanout_limit) - 1e-9))}]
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
  set total [weight $items]
  if {$remaining <= 1} {
    set children $items
  } else {
    set capacity [expr {int(pow($fanout_limit, $remaining - 1))}]
    set parts [expr {int(ceil(pow($total, 1.0 / $remaining) - 1e-9))}]
    set parts [expr {max($parts, int(ceil(double($total) / $capacity)))}]
    # The root takes the four quadrants only, whose buffers sit 600 um or
    # more from it, when the levels below can take the rest with room
    if {$level == 1 && $parts > 4 && 4 * $capacity >= 1.2 * $total} {
      set parts 4
    }
    if {$parts > $fanout_limit} {
      utl::error FLW 939 "tree level $level: $total sinks for $remaining levels"
    }
    set children {}
    # SRAM groups join the last-but-one level's net, beside its buffers
    if {$remaining == 2} {
      set light {}
      set taken_sinks 0
      foreach item $items {
        if {[lindex $item 4] eq "sram"} {
          lappend children $item
          incr taken_sinks [llength [lindex $item 2]]
        } else {
          lappend light $item
        }
      }
      if {$taken_sinks} {
        set items $light
        set parts [expr {min($parts, $fanout_limit - $taken_sinks)}]
        set parts [expr {max($parts, int(ceil(double([weight $items]) / $capacity)))}]
      }
    }
    if {[llength $items]} {
      set ::spare_parts [expr {$fanout_limit - max($parts, 1)}]
      foreach child $children {
        incr ::spare_parts [expr {-[llength [lindex $child 2]]}]
      }
      foreach part [split_parts $items [expr {max($parts, 1)}] $capacity] {
        lappend children [build_level $part [expr {$level + 1}] $levels]
      }
    }
  }
  set sinks 0
  foreach child $children {
    incr sinks [llength [lindex $child 2]]
  }
  if {$sinks > $fanout_limit} {
    utl::error FLW 936 "tree level $level: $sinks sinks"
  }
  foreach child $children {
    foreach pin [lindex $child 2] {
      $pin disconnect
      $pin connect $net
    }
  }
  set location [centre $children]
  place_at $buffer $location
  return [list {*}$location [$buffer findITerm A]]
}
set root [build_level $leaf_drivers 1 $levels]
if {$::row_straddles} {
  utl::warn FLW 941 "$::row_straddles parts of the tree straddle a macro row, with no free sink for the cut"
}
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
