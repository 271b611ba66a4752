# Placement gate: fails on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply

set ::failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc warnings_in {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints
# The project's SDC is read afresh, and every warning it raises is an error.
utl::teeStringBegin
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "SDC: $message"
}
set sdc_log [utl::teeStringEnd]
foreach line [warnings_in $sdc_log] {
  fail "SDC: $line"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The asynchronous resets are bounded by set_max_delay alone and may lack an
# input delay, every other finding of check_setup fails.
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set section ""
foreach line [split $setup_log "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning: (.*)} $line -> section]} {
    if {![string match "*missing set_input_delay*" $section]} {
      fail "check_setup: $section"
    }
    continue
  }
  if {[string match "*missing set_input_delay*" $section] && $line in {core_rst_n ring_rst_n}} {
    continue
  }
  fail "check_setup: $section $line"
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name is in [$inst getOrient], not R0 or MX"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    fail "macro $name is off the 0.005 um manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros]"

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid $net: $message"
  }
  foreach line [warnings_in [utl::teeStringEnd]] {
    fail "check_power_grid $net: $line"
  }
}

if {$::failures} {
  puts "PLACE CHECK FAIL: $::failures problems"
  exit 1
}
puts "PLACE CHECK PASS"
exit 0
