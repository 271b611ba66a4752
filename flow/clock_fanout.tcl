# Clock nets within the fanout limit
# The tree builder leaves the first buffer under some clock gates driving
# every register of the gate (32), and now and then a register on a net that
# also feeds the next level of buffers, whose long branches slow that
# register's clock edge past the limit. Such registers get leaf buffers of
# their own, in groups of at most 8 by position, which also puts them at the
# depth of their neighbours.
set fanout_limit 8
set leaf_master [[ord::get_db] findMaster sg13g2_buf_2]
set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_nets.tcl]

# Groups of at most the limit, split across the longer side
proc split_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {(([llength $sorted] + $limit - 1) / $limit + 1) / 2 * $limit}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

set added 0
foreach net [clock_nets] {
  set registers {}
  set branches {}
  set macros 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      incr macros
    } elseif {[is_register [$inst getMaster]]} {
      lappend registers $iterm
    } elseif {[drives_loads $inst]} {
      lappend branches $iterm
    } else {
      lappend registers $iterm
    }
  }
  set sinks [expr {[llength $registers] + [llength $branches] + $macros}]
  if {$sinks > $fanout_limit} {
    set moved [concat $registers $branches]
    set kept $macros
  } elseif {[llength $registers] && [llength $branches]} {
    set moved $registers
    set kept [expr {[llength $branches] + $macros}]
  } else {
    continue
  }
  set groups [split_groups $moved $fanout_limit]
  if {[llength $groups] + $kept > $fanout_limit} {
    utl::warn FLW 962 "[$net getName] keeps [expr {[llength $groups] + $kept}] sinks"
  }
  foreach group $groups {
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_split_$added"]
    set leaf [odb::dbNet_create $block "clknet_split_$added"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 960 "[$net getName]: [llength $moved] of $sinks sinks moved to [llength $groups] leaf buffers"
}
utl::info FLW 961 "$added leaf buffers added"
