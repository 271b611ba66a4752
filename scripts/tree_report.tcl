# core_clk tree figures of a saved stage at the slow corner
# Register clock arrivals (mean, spread, SRAMs apart), cells from the port to
# each register, delay buffers and dummy loads, and hold cells by unit and by
# the pin that they end on. The routed stages read their slow extraction.
source $::env(SCRIPTS_DIR)/util.tcl
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
set stage $::env(TREE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PROJECT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/${stage}_timing_slow.spef
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  set spef $::env(TREE_SPEF)
}
if {[file exists $spef]} {
  read_spef $spef
  set source "extraction $spef"
} elseif {[string match 5_2* $stage] || [string match 5_3* $stage] || [string match 6_* $stage]} {
  puts "ERROR: no slow extraction $spef for the routed stage $stage"
  exit 1
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
  set source "global routes"
} else {
  estimate_parasitics -placement
  set source "placement estimates"
}
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/tree_$stage.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "core_clk tree of $stage at slow, wires from $source"

# Cells above a pin, up to the port
proc cells_above {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return -1
    }
    incr count
    set input ""
    foreach name {A CLK} {
      set candidate [$driver findITerm $name]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq "" || $count > 60} {
      return -1
    }
    set net [$input getNet]
  }
  return $count
}

# Registers on core_clk
set arrivals {}
set depths [dict create]
set deepest 0
set unreached 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK" || [string match *lgcp* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set clocks [get_full_name [get_property $pin clocks]]
  if {$clocks ne "core_clk"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    incr unreached
    continue
  }
  lappend arrivals $arrival
  set depth [cells_above $clock_pin]
  dict incr depths $depth
  set deepest [expr {max($deepest, $depth)}]
}
if {![llength $arrivals] || $unreached} {
  say "ERROR: [llength $arrivals] core_clk registers timed, $unreached without an arrival"
  close $report
  exit 1
}
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [llength $arrivals]}]
set first [tcl::mathfunc::min {*}$arrivals]
set last [tcl::mathfunc::max {*}$arrivals]
say [format "registers: %d, clock arrival mean %.3f ns, earliest %.3f ns, latest %.3f ns, spread %.3f ns" \
  [llength $arrivals] $mean $first $last [expr {$last - $first}]]
set line "cells from the port:"
foreach depth [lsort -integer [dict keys $depths]] {
  append line " $depth:[dict get $depths $depth]"
}
say "$line (deepest $deepest)"

# SRAM clocks against their read registers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set sram_arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
  set reads {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend reads [get_property [get_pins [[$load getInst] getName]/CLK] arrival_max_rise]
      }
    }
  }
  set lead ""
  if {[llength $reads]} {
    set read_mean [expr {[tcl::mathop::+ {*}$reads] / [llength $reads]}]
    set lead [format "lead %.3f ns mean, %.3f ns least, on %d read registers" [expr {$read_mean - $sram_arrival}] \
      [expr {[tcl::mathfunc::min {*}$reads] - $sram_arrival}] [llength $reads]]
  }
  say [format "SRAM %s: clock %.3f ns, %s" [$inst getName] $sram_arrival $lead]
}

# Clock pin edges at slow, by the kind of cell that drives the pin
set edges [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK" || [string match *lgcp* [$master getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set kind other
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set kind [[[$iterm getInst] getMaster] getName]
    }
  }
  set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
  if {![dict exists $edges $kind] || $slew > [dict get $edges $kind]} {
    dict set edges $kind $slew
  }
}
set line "slowest register clock edge by driver:"
foreach kind [lsort [dict keys $edges]] {
  append line [format " %s %.3f ns" $kind [dict get $edges $kind]]
}
say $line

# Cells of the tree
set kinds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {kind pattern} {delay delaybuf_* dummy clkload* trunk clktrunk_* level clktree_* leaf clkleaf_* split clkbuf_split_* builder clkbuf_*} {
    if {[string match $pattern $name]} {
      dict incr kinds $kind
      break
    }
  }
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    dict incr kinds gate
  }
}
set line "tree cells:"
foreach kind {trunk level leaf split builder gate delay dummy} {
  set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  append line " $kind $count"
}
say $line

# Hold cells by unit and by the pin that each chain ends on
set hold_master sg13g2_dlygate4sd3_1
set ends [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $hold_master} {
    continue
  }
  incr cells
  set net [[$inst findITerm X] getNet]
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] eq $hold_master} {
      continue
    }
    set load_master [[$load getInst] getMaster]
    set load_name [string map {\\ {}} [[$load getInst] getName]]
    set unit [expr {[string first . $load_name] > 0 ? [lindex [split $load_name .] 0] : "repair cells"}]
    set pin [[$load getMTerm] getName]
    if {[$load_master getType] eq "BLOCK"} {
      set kind "SRAM [regsub {\[.*} $pin {}]"
    } elseif {[$load_master isSequential]} {
      set kind "register $pin"
    } else {
      set kind "logic"
    }
    dict incr ends "$unit|$kind"
  }
}
say "hold cells ($hold_master): $cells"
foreach key [lsort [dict keys $ends]] {
  lassign [split $key |] unit kind
  say [format "  %-18s %-18s %5d chains" $unit $kind [dict get $ends $key]]
}
close $report
