# Clock tree of a saved stage: insertion delay, SRAM clocks against their
# read registers, leaves, and hold cells, at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
} elseif {[string match 5_* $::env(REPORT_STAGE)] || [string match 6_* $::env(REPORT_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_clock.rpt w]

proc arrivals {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found core_clk]} {
    return {}
  }
  return [dict get $found core_clk]
}

# Slack, which also times every path for the arrivals below
foreach corner {slow fast} {
  puts $report [format "worst setup at %s: %.3f ns, worst hold: %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

# Register insertion delay
set corners {slow fast}
set register_times {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  dict for {corner time} [arrivals $pin] {
    dict lappend register_times $corner $time
  }
}
foreach corner $corners {
  set times [lsort -real [dict get $register_times $corner]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $corner $mean
  puts $report [format "core_clk registers at %s: %d, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
    $corner [llength $times] [expr {1e9 * [lindex $times 0]}] [expr {1e9 * [lindex $times end]}] \
    [expr {1e9 * $mean}] [expr {1e9 * ([lindex $times end] - [lindex $times 0])}]]
}

# SRAM clocks against the registers that take their read data
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set sram [arrivals [get_pins $name/A_CLK]]
  set readers {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        dict for {corner time} [arrivals [get_pins [[$load getInst] getName]/CLK]] {
          dict lappend readers $corner $time
        }
      }
    }
  }
  set line [format "%-44s" [string map {\\ {}} $name]]
  foreach corner $corners {
    set times [dict get $readers $corner]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    append line [format "  %s %.3f ns, readers %.3f ns, lead %.3f ns" $corner \
      [expr {1e9 * [dict get $sram $corner]}] [expr {1e9 * $mean}] [expr {1e9 * ($mean - [dict get $sram $corner])}]]
  }
  puts $report $line
}

# Tree cells, leaves and hold cells
set clock_buffers 0
set leaves 0
set full 0
set hold_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold* $name]} {
    incr hold_cells
  }
  if {![regexp {^(clkbuf|delaybuf|clkload)} $name]} {
    continue
  }
  incr clock_buffers
  set out [$inst findITerm X]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks} {
    incr leaves
    if {$sinks >= 8} {
      incr full
    }
  }
}
puts $report "clock tree cells: $clock_buffers, leaves: $leaves, of which full (8 sinks): $full"
puts $report "hold cells: $hold_cells"
close $report
puts "clock report in $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_clock.rpt"
