# Antenna repair at the SRAMs' input pins, on the routed database
#
# The flow's antenna check and repair (check_antennas, repair_antennas) count
# the wires that the top routes to a macro input, and leave out the wiring
# that the macro already holds behind the pin: its LEF gives that as the
# pin's ANTENNAMAXAREACAR (up to 62.7 on Metal2 for the 256x32 SRAM). The
# kit's rule (Ant.b, a cumulative ratio of at most 200 on each metal without
# a protection diode) holds over both. On route-17 stimulus SRAM 2's
# A_ADDR[7] read 192.24 in check_antennas and 255 in the kit's deck with
# diodes counted only at or below each layer.
#
# For every input pin of every SRAM, this stage adds the pin's own ratio to
# the cumulative ratio that check_antennas reports on each layer, and where
# the sum comes within ANTENNA_MARGIN percent of the required ratio it puts
# one sg13g2_antennanp beside the pin (on the row beyond the macro's
# keep-out, facing the pin), legalises the new diodes alone (every other
# cell LOCKED), destroys the wires of the nets that got a diode and routes
# them again. The count is then repeated on every SRAM input, the flow's own
# antenna check is run on the whole block, and the stage fails if any pin is
# still over the rule or a net is left unrouted.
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
set report_name [expr {[info exists ::env(ANTENNA_REPORT)] ? $::env(ANTENNA_REPORT) : "antenna_macro.rpt"}]
set report_file [file join $::env(REPORTS_DIR) $report_name]

read_db [file join $::env(RESULTS_DIR) $stage_in.odb]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $report_file w]
puts $report "# SRAM input pins: the flow's cumulative antenna ratio plus the pin's own (LEF ANTENNAMAXAREACAR)"
puts $report "# database $stage_in, margin $margin %"

# Each SRAM pin's own ratio, read from the LEFs that the flow reads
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
  utl::error FLW 980 "antenna_macro.tcl: no ANTENNAMAXAREACAR in $::env(ADDITIONAL_LEFS)"
}

# Every signal input of every SRAM, by net
proc sram_inputs {block} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      dict lappend nets [$net getName] $iterm
    }
  }
  return $nets
}

proc plain {name} {
  return [string map {"\\" ""} $name]
}

# The count on one net: for each SRAM input on it, the worst layer's sum of
# check_antennas' cumulative ratio and the pin's own, against the required
# ratio there. Returns a list of {iterm layer flow_car pin_car required}.
proc count_net {net_name iterms} {
  utl::redirectStringBegin
  check_antennas -net $net_name -verbose
  set text [utl::redirectStringEnd]
  set rows {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set key [list $master $pin]
    set own [expr {[dict exists $::pin_car $key] ? [dict get $::pin_car $key] : 0.0}]
    set want "[plain [$inst getName]]/$pin"
    set inside 0
    set seen 0
    set layer ""
    set car ""
    set worst {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
        set inside [expr {[plain $name] eq $want}]
        if {$inside} {
          set seen 1
        }
        continue
      }
      if {!$inside} {
        continue
      }
      if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        set car ""
      } elseif {[regexp {^\s*Cumulative area ratio:\s+([0-9.eE+-]+)} $line -> value]} {
        set car $value
      } elseif {$car ne "" && [regexp {^\s*Required ratio:\s+([0-9.eE+-]+)\s+\(Cumulative area\)} $line -> required]} {
        if {$required > 0} {
          set excess [expr {($car + $own) / $required}]
          if {$worst eq "" || $excess > [lindex $worst 0]} {
            set worst [list $excess $layer $car $own $required]
          }
        }
        set car ""
      }
    }
    # A pin that check_antennas does not list is a pin the count cannot read
    if {!$seen} {
      utl::error FLW 981 "antenna_macro.tcl: check_antennas lists no pin $want on net $net_name"
    }
    if {$worst ne ""} {
      lappend rows [list $iterm {*}[lrange $worst 1 end]]
    }
  }
  return $rows
}

# All SRAM inputs; returns the exposed ones as {net iterm layer car own required}
proc count_all {block margin report label} {
  set exposed {}
  set worst_sum 0.0
  set worst_name ""
  set count 0
  dict for {net_name iterms} [sram_inputs $block] {
    foreach row [count_net $net_name $iterms] {
      lassign $row iterm layer car own required
      incr count
      set sum [expr {$car + $own}]
      set name "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      if {$sum > $worst_sum && $required <= 1000} {
        set worst_sum $sum
        set worst_name "$name $layer"
      }
      if {$sum > $required * (1.0 - $margin / 100.0)} {
        lappend exposed [list $net_name $iterm $layer $car $own $required]
        puts $report [format "%s %-60s %-18s %-7s flow %8.2f + pin %6.2f = %8.2f required %8.2f" \
          $label $name $net_name $layer $car $own $sum $required]
      }
    }
  }
  puts $report [format "%s pins counted %d, exposed %d, worst unprotected sum %.2f (%s)" \
    $label $count [llength $exposed] $worst_sum $worst_name]
  utl::info FLW 982 [format "antenna_macro.tcl %s: %d SRAM input pins counted, %d exposed, worst unprotected sum %.2f (%s)" \
    $label $count [llength $exposed] $worst_sum $worst_name]
  return $exposed
}

set exposed [count_all $block $margin $report before]
if {[llength $exposed] == 0} {
  close $report
  if {$stage_out ne $stage_in} {
    file copy -force [file join $::env(RESULTS_DIR) $stage_in.odb] [file join $::env(RESULTS_DIR) $stage_out.odb]
  }
  utl::info FLW 983 "antenna_macro.tcl: no SRAM input exposed, $stage_out is $stage_in"
  exit
}

# The diodes, one a pin, on the side of the macro that the pin faces
if {$refill} {
  remove_fillers
}
source [file join [file dirname [file normalize [info script]]] route_layers.tcl]
global_route -start_incremental
set diode_master [$db findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  utl::error FLW 984 "antenna_macro.tcl: no sg13g2_antennanp"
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
while {[$block findInst ant_macro_$index] ne "NULL"} {
  incr index
}
foreach row $exposed {
  lassign $row net_name iterm
  set inst [$iterm getInst]
  set macro_box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
    set y [expr {[$macro_box yMin] - $halo - 2 * $row_height}]
  } else {
    set y [expr {[$macro_box yMax] + $halo + $row_height}]
  }
  set name ant_macro_$index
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
      utl::error FLW 985 "antenna_macro.tcl: [$diode getName] lies in the keep-out of [plain [$macro getName]]"
    }
  }
  set pin_box [$iterm getBBox]
  set distance [expr {(abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) / double($dbu)}]
  if {$distance > 60.0} {
    utl::error FLW 986 "antenna_macro.tcl: [$diode getName] is [format %.1f $distance] um from its pin"
  }
  lassign [$diode getLocation] dx dy
  set name "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  puts $report [format "diode %s at (%.2f, %.2f) um on %s, %.1f um from the pin" \
    [$diode getName] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] $name $distance]
  utl::info FLW 987 [format "antenna_macro.tcl: %s at (%.2f, %.2f) um on %s (%s)" \
    [$diode getName] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] $name [[$iterm getNet] getName]]
}

# Route the nets that got a diode again
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/antenna_macro_congestion.rpt
set route_arguments [list -output_drc $::env(REPORTS_DIR)/antenna_macro_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
if {![design_is_routed]} {
  utl::error FLW 988 "antenna_macro.tcl: unrouted nets after the repair"
}
set drc_count 0
if {[file exists $::env(REPORTS_DIR)/antenna_macro_route_drc.rpt]} {
  set f [open $::env(REPORTS_DIR)/antenna_macro_route_drc.rpt r]
  foreach line [split [read $f] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
      incr drc_count
    }
  }
  close $f
}
if {$drc_count > 0} {
  utl::error FLW 990 "antenna_macro.tcl: $drc_count routing violations after the repair"
}
set flow_violations [check_antennas -report_file $::env(REPORTS_DIR)/antenna_macro_check.log]
set left [count_all $block 0.0 $report after]
puts $report "flow antenna check after the repair: $flow_violations violations"
close $report
if {[llength $left] > 0 || $flow_violations > 0} {
  utl::error FLW 989 "antenna_macro.tcl: [llength $left] SRAM inputs over the rule and $flow_violations flow antenna violations after the repair"
}

if {$refill} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}
orfs_write_db [file join $::env(RESULTS_DIR) $stage_out.odb]
