# Antenna repair at every gate input, on the routed database
#
# The flow's antenna checker leaves out the wiring that a pin already holds
# inside its cell: an SRAM input's ANTENNAMAXAREACAR (up to 62.7 on Metal2
# for the 256x32 SRAM) and a standard-cell input's own Metal1 (0.59 for
# sg13g2_buf_4 A). The kit's deck counts both in every cumulative ratio, so
# we add the pin's own ratio to the checker's figure on each layer and put a
# diode by every pin that comes within ANTENNA_MARGIN percent of the rule.
#
#   ANTENNA_IN      database to read (in RESULTS_DIR)
#   ANTENNA_OUT     database to write (in RESULTS_DIR); where nothing is
#                   exposed, a copy of ANTENNA_IN, or ANTENNA_IN left as it is
#   ANTENNA_FILL    1: the database holds fill cells, which come out before
#                   the diodes go in and are placed again after
#   ANTENNA_MARGIN  percent below the required ratio that counts as exposed
#                   (default 10, so 180 against the rule's 200)
#   ANTENNA_REPORT  report file (in REPORTS_DIR)

source $::env(SCRIPTS_DIR)/load.tcl
set stage_in $::env(ANTENNA_IN)
set stage_out $::env(ANTENNA_OUT)
set refill [expr {[info exists ::env(ANTENNA_FILL)] && $::env(ANTENNA_FILL) == 1}]
set margin [expr {[info exists ::env(ANTENNA_MARGIN)] ? double($::env(ANTENNA_MARGIN)) : 10.0}]
set report_name [expr {[info exists ::env(ANTENNA_REPORT)] ? $::env(ANTENNA_REPORT) : "antenna_gates.rpt"}]
set report_file [file join $::env(REPORTS_DIR) $report_name]

read_db [file join $::env(RESULTS_DIR) $stage_in.odb]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $report_file w]
puts $report "# gate inputs: the flow's cumulative antenna ratio plus the pin's own (SRAM ANTENNAMAXAREACAR, cell Metal1 over ANTENNAGATEAREA)"
puts $report "# database $stage_in, margin $margin %"

# SRAM pins' own ratio
set ::pin_car [dict create]
foreach lef $::env(ADDITIONAL_LEFS) {
  set f [open $lef r]
  set macro ""
  set pin ""
  while {[gets $f line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)} $line -> car layer]} {
      set key [list $macro $pin]
      set old [expr {[dict exists $::pin_car $key] ? [dict get $::pin_car $key] : 0.0}]
      dict set ::pin_car $key [expr {max($old, $car)}]
    }
  }
  close $f
}
if {[dict size $::pin_car] == 0} {
  utl::error FLW 980 "antenna_gates.tcl: no ANTENNAMAXAREACAR in $::env(ADDITIONAL_LEFS)"
}

# Area of a union of rectangles {x0 y0 x1 y1}
proc union_area {rects} {
  set xs {}
  foreach r $rects {
    lappend xs [lindex $r 0] [lindex $r 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach r $rects {
      if {[lindex $r 0] <= $x0 && [lindex $r 2] >= $x1} {
        lappend spans [list [lindex $r 1] [lindex $r 3]]
      }
    }
    set covered 0.0
    set top ""
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        set covered [expr {$covered + $y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        set covered [expr {$covered + $y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + $covered * ($x1 - $x0)}]
  }
  return $area
}

# Standard-cell inputs' own ratio: the pin's Metal1 over its gate area
set f [open $::env(SC_LEF) r]
set macro ""
set pin ""
set layer ""
set gate_area [dict create]
set pin_rects [dict create]
while {[gets $f line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
    set macro $name
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set layer ""
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin eq ""} {
    continue
  } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
    dict set gate_area [list $macro $pin] $area
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  } elseif {$layer eq "Metal1" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend pin_rects [list $macro $pin] [list $x0 $y0 $x1 $y1]
  } elseif {$layer eq "Metal1" && [regexp {^\s*POLYGON} $line]} {
    utl::error FLW 991 "antenna_gates.tcl: $macro $pin has a Metal1 polygon, which the count does not read"
  }
}
close $f
set cell_pins 0
dict for {key area} $gate_area {
  if {$area > 0 && [dict exists $pin_rects $key]} {
    dict set ::pin_car $key [expr {[union_area [dict get $pin_rects $key]] / $area}]
    incr cell_pins
  }
}
if {$cell_pins == 0} {
  utl::error FLW 992 "antenna_gates.tcl: no ANTENNAGATEAREA with Metal1 in $::env(SC_LEF)"
}

proc plain {name} {
  return [string map {"\\" ""} $name]
}

# Every pin that the checker lists, at its worst metal layer: the checker's
# cumulative ratio plus the pin's own against the required ratio there (200,
# or the diode figure where a diode joins at or below the layer). Returns the
# exposed pins as {net iterm layer car own required}; fails on an SRAM input
# that the checker does not list.
proc count_all {block margin report label} {
  set listing [file join $::env(REPORTS_DIR) antenna_gates_listing.rpt]
  file delete -force $listing
  check_antennas -verbose -report_file $listing
  set f [open $listing r]
  set worst [dict create]
  set net ""
  set pin ""
  set car ""
  set pins 0
  set metal 0
  while {[gets $f line] >= 0} {
    set line [string trim $line]
    if {[string match "Net:*" $line]} {
      set net [lindex $line 1]
    } elseif {[string match "Pin:*" $line]} {
      if {![regexp {^Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
        utl::error FLW 993 "antenna_gates.tcl: unread checker line '$line'"
      }
      set slash [string last "/" $pin]
      set key [list $master [string range $pin [expr {$slash + 1}] end]]
      set own [expr {[dict exists $::pin_car $key] ? [dict get $::pin_car $key] : 0.0}]
      incr pins
    } elseif {[string match "Layer:*" $line]} {
      set layer [lindex $line 1]
      set metal [expr {[string match "Metal*" $layer] || [string match "TopMetal*" $layer]}]
      set car ""
    } elseif {[string match "Cumulative area ratio:*" $line]} {
      set car [lindex $line end]
    } elseif {$car ne "" && [string match "Required ratio:*(Cumulative area)" $line]} {
      set required [lindex $line 2]
      if {$metal && $required > 0} {
        set excess [expr {($car + $own) / $required}]
        if {![dict exists $worst $pin] || $excess > [lindex [dict get $worst $pin] 0]} {
          dict set worst $pin [list $excess $net $layer $car $own $required]
        }
      }
      set car ""
    }
  }
  close $f

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && $net ne "NULL" && ![$net isSpecial]
          && ![dict exists $worst "[$inst getName]/[$mterm getName]"]} {
        utl::error FLW 981 "antenna_gates.tcl: the checker lists no pin [plain [$inst getName]]/[$mterm getName]"
      }
    }
  }

  set exposed {}
  set worst_sum 0.0
  set worst_name ""
  dict for {pin row} $worst {
    lassign $row excess net layer car own required
    set sum [expr {$car + $own}]
    if {$sum > $worst_sum && $required <= 1000} {
      set worst_sum $sum
      set worst_name "[plain $pin] $layer"
    }
    if {$sum > $required * (1.0 - $margin / 100.0)} {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 994 "antenna_gates.tcl: no pin $pin in the database"
      }
      lappend exposed [list [[$iterm getNet] getName] $iterm $layer $car $own $required]
      puts $report [format "%s %-60s %-24s %-9s flow %8.2f + pin %6.2f = %8.2f required %8.2f" \
        $label [plain $pin] [plain $net] $layer $car $own $sum $required]
    }
  }
  puts $report [format "%s pins counted %d, exposed %d, worst unprotected sum %.2f (%s)" \
    $label $pins [llength $exposed] $worst_sum $worst_name]
  utl::info FLW 982 [format "antenna_gates.tcl %s: %d gate input pins counted, %d exposed, worst unprotected sum %.2f (%s)" \
    $label $pins [llength $exposed] $worst_sum $worst_name]
  return $exposed
}

set exposed [count_all $block $margin $report before]
if {[llength $exposed] == 0} {
  close $report
  if {$stage_out ne $stage_in} {
    file copy -force [file join $::env(RESULTS_DIR) $stage_in.odb] [file join $::env(RESULTS_DIR) $stage_out.odb]
  }
  utl::info FLW 983 "antenna_gates.tcl: no gate input exposed, $stage_out is $stage_in"
  exit
}

# The diodes, one a pin: by an SRAM pin on the rows beyond the keep-out on
# the side that the pin faces, by a cell's pin on its own row
if {$refill} {
  remove_fillers
}
source [file join [file dirname [file normalize [info script]]] route_layers.tcl]
global_route -start_incremental
set diode_master [$db findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  utl::error FLW 984 "antenna_gates.tcl: no sg13g2_antennanp"
}
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set diodes {}
set touched {}
set index 0
while {[$block findInst ant_pin_$index] ne "NULL"} {
  incr index
}
foreach row $exposed {
  lassign $row net_name iterm
  set inst [$iterm getInst]
  set inst_box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {![[$inst getMaster] isBlock]} {
    set y [$inst_box yMin]
  } elseif {$pin_y - [$inst_box yMin] < [$inst_box yMax] - $pin_y} {
    set y [expr {[$inst_box yMin] - $halo - 2 * $row_height}]
  } else {
    set y [expr {[$inst_box yMax] + $halo + $row_height}]
  }
  set name ant_pin_$index
  incr index
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$block findNet $net_name]
  lappend diodes [list $diode $iterm]
  lappend touched $net_name
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Each diode must sit outside every macro's keep-out and near its pin
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach pair $diodes {
  lassign $pair diode iterm
  set box [$diode getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo &&
        [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
      utl::error FLW 985 "antenna_gates.tcl: [$diode getName] lies in the keep-out of [plain [$macro getName]]"
    }
  }
  set pin_box [$iterm getBBox]
  set distance [expr {(abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) / double($dbu)}]
  if {$distance > 60.0} {
    utl::error FLW 986 "antenna_gates.tcl: [$diode getName] is [format %.1f $distance] um from its pin"
  }
  lassign [$diode getLocation] dx dy
  set name "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  puts $report [format "diode %s at (%.2f, %.2f) um on %s, %.1f um from the pin" \
    [$diode getName] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] $name $distance]
  utl::info FLW 987 [format "antenna_gates.tcl: %s at (%.2f, %.2f) um on %s (%s)" \
    [$diode getName] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] $name [[$iterm getNet] getName]]
}

# Route the nets that got a diode again
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/antenna_gates_congestion.rpt
set route_arguments [list -output_drc $::env(REPORTS_DIR)/antenna_gates_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
if {![design_is_routed]} {
  utl::error FLW 988 "antenna_gates.tcl: unrouted nets after the repair"
}
set drc_count 0
if {[file exists $::env(REPORTS_DIR)/antenna_gates_route_drc.rpt]} {
  set f [open $::env(REPORTS_DIR)/antenna_gates_route_drc.rpt r]
  foreach line [split [read $f] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
      incr drc_count
    }
  }
  close $f
}
if {$drc_count > 0} {
  utl::error FLW 990 "antenna_gates.tcl: $drc_count routing violations after the repair"
}
set flow_violations [check_antennas -report_file $::env(REPORTS_DIR)/antenna_gates_check.log]
set left [count_all $block 0.0 $report after]
puts $report "flow antenna check after the repair: $flow_violations violations"
close $report
if {[llength $left] > 0 || $flow_violations > 0} {
  utl::error FLW 989 "antenna_gates.tcl: [llength $left] gate inputs over the rule and $flow_violations flow antenna violations after the repair"
}

if {$refill} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}
orfs_write_db [file join $::env(RESULTS_DIR) $stage_out.odb]
