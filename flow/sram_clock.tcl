# SRAM clock pins on the built tree
# Each SRAM is clocked SRAM_CLOCK_ADVANCE early against the registers that
# take its read data. That lowers the hold that DIN and ADDR need, which the
# macros' negative input setup absorbs, and the read path to the registers at
# the macro edge keeps its slack. The pin goes on the nearby net of the
# ungated tree whose arrival at the slow corner comes nearest that target
# without passing it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set advance [expr {$::env(SRAM_CLOCK_ADVANCE) * 1e-9}]
set fanout_limit 8

proc slow_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Nets of the ungated core_clk tree, with their drivers
proc ungated_tree {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match sg13g2_buf_* [$master getName]]} {
        continue
      }
      set out [$inst findITerm X]
      set next [$out getNet]
      if {$next ne "NULL"} {
        lappend found [list $next $inst]
        lappend queue $next
      }
    }
  }
  return $found
}

# Registers' mean arrival, for an SRAM whose read data meets no register
source /opt/signoff/sdc.tcl
set root [[$block findBTerm core_clk] getNet]
set candidates [ungated_tree $root]
estimate_parasitics -placement
set mean [expr {[mean_clock_arrival core_clk slow] * 1e-9}]

foreach entry $::sram_clock_pins {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  # Registers that take the read data, straight from DOUT
  set arrivals {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {[$load isInputSignal] && [[$other getMaster] isSequential]} {
        set arrival [slow_arrival [get_pins [$other getName]/CLK]]
        if {$arrival ne ""} {
          lappend arrivals [expr {$arrival * 1e-9}]
        }
      }
    }
  }
  if {[llength $arrivals]} {
    set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  } else {
    set reference $mean
  }
  set target [expr {$reference - $advance}]

  # Tree net whose arrival at the pin comes nearest the target without
  # passing it, where each 100 um of wire is taken as 7 ps of delay and
  # weighed as 10 ps of lead lost, so that a near net wins over a far one
  set best ""
  set best_score 0
  foreach candidate $candidates {
    lassign $candidate net driver
    if {[llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    set arrival [slow_arrival [get_pins [$driver getName]/X]]
    if {$arrival eq ""} {
      continue
    }
    lassign [$driver getLocation] x y
    set span [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {$arrival * 1e-9 + $span * 0.07e-12}]
    if {$estimate > $target + 0.02e-9} {
      continue
    }
    set score [expr {$target - $estimate + $span * 0.1e-12}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
      set best_arrival [expr {$arrival * 1e-9}]
      set best_span [expr {$span * $dbu}]
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "no tree net is early enough for $name"
  }
  $clock_pin connect $best
  utl::info FLW 953 [format "%s on %s at %.0f um: tree %.3f ns, registers %.3f ns (%d), target %.3f ns" \
    $name [$best getName] [expr {$best_span / double($dbu)}] [expr {$best_arrival * 1e9}] [expr {$reference * 1e9}] [llength $arrivals] [expr {$target * 1e9}]]
}
estimate_parasitics -placement
