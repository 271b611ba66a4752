# Floorplan and scan targets on the placed design: utilization, keep-outs,
# pins, macros, chains and layers

set ::failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / $::dbu}]
}

# Utilization
# Cells and macros over the core, on the placed and scan-inserted design
# before the clock tree, the basis of the specification's 52%. A miss is
# reported as open, not failed, only while signoff/pending lists it under
# floorplan-utilization.
set utilization_target 52.0
set utilization_tolerance 1.0
set utilization_key floorplan-utilization
set listed_misses {}
if {[info exists ::env(PENDING_LIST)]} {
  if {[catch {open $::env(PENDING_LIST)} pending_file]} {
    fail "cannot read the pending list $::env(PENDING_LIST)"
  } else {
    foreach line [split [read $pending_file] "\n"] {
      if {[regexp {^(\S+)\s} $line -> key]} {
        lappend listed_misses $key
      }
    }
    close $pending_file
  }
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  [um [$core dx]] [um [$core dy]] $cell_area $macro_area $utilization]
set open_misses {}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  set message [format "utilization %.2f%% is not within %.1f points of %.1f%%" $utilization $utilization_tolerance $utilization_target]
  if {$utilization_key in $listed_misses} {
    puts "OPEN: $message ($utilization_key in the pending list)"
    lappend open_misses $utilization_key
  } else {
    fail $message
  }
} elseif {$utilization_key in $listed_misses} {
  puts "NOTE: utilization meets its target, so $utilization_key can leave the pending list"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.6) > 0.01} {
  fail [format "core aspect ratio %.3f is not 1.6" $aspect]
}

# Placement
utl::teeStringBegin
set illegal [catch {check_placement -verbose} message]
set placement_log [utl::teeStringEnd]
if {$illegal} {
  fail "check_placement: $message"
}

# Keep-outs
# The halo must stay within 25 um, so that the accumulator bands keep room
# for their cells. Measured from each macro's pin edge to the nearest row in
# front of it, wherever a row lies within 60 um.
set halo_limit 25.0
foreach value $::env(MACRO_PLACE_HALO) {
  if {$value > $halo_limit} {
    fail "MACRO_PLACE_HALO $::env(MACRO_PLACE_HALO) is over $halo_limit um"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set gap ""
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} {
      continue
    }
    if {[$inst getOrient] eq "R0"} {
      set distance [um [expr {[$box yMin] - [$rbox yMax]}]]
    } else {
      set distance [um [expr {[$rbox yMin] - [$box yMax]}]]
    }
    if {$distance >= 0 && $distance < 60 && ($gap eq "" || $distance < $gap)} {
      set gap $distance
    }
  }
  if {$gap ne "" && $gap > $halo_limit} {
    fail [format "rows stand %.1f um off the pin edge of %s" $gap [$inst getName]]
  }
}

# Pins
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
    return ""
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    return ""
  }
  return [[lindex $bpins 0] getBBox]
}

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

set south [concat [bits tx_data 64] tx_valid rx_valid [bits rx_data 64]]
set pitch ""
set previous ""
foreach name $south {
  set box [pin_box $name]
  if {$box eq ""} {
    continue
  }
  if {[$box yMin] != [$die yMin]} {
    fail "$name is not on the south edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$previous ne ""} {
    if {$pitch eq ""} {
      set pitch [expr {$x - $previous}]
    }
    if {$x - $previous != $pitch || $pitch <= 0} {
      fail "$name breaks the south order or pitch ([um [expr {$x - $previous}]] um after the pin before)"
    }
  }
  set previous $x
}
set rx_start [pin_box {rx_data[0]}]
if {$rx_start ne "" && [$rx_start xMin] < ([$die xMin] + [$die xMax]) / 2} {
  fail "the receive half does not lie in the east"
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $south || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {$box ne "" && [$box xMin] != [$die xMin]} {
    fail "$name is not on the west edge"
  }
}

# Macros
# Orientation R0 or MX only, since every pin is on the bottom edge, and the
# places of the plan's floorplan
proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  fail "no macro matches $pattern"
  return ""
}

proc near {a b} {
  return [expr {abs($a - $b) <= 1.0}]
}

foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    fail "[$inst getName] is in [$inst getOrient]"
  }
}

set bank {}
for {set k 0} {$k < 8} {incr k} {
  lappend bank [macro [format {u_accumulator.g_bank\[%d\].*} $k]]
}
foreach {k orientation} {0 R0 2 MX 1 R0 3 MX} {
  set a [lindex $bank $k]
  set b [lindex $bank [expr {$k + 4}]]
  if {$a eq "" || $b eq ""} {
    continue
  }
  foreach inst [list $a $b] {
    if {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is in [$inst getOrient], the plan puts it in $orientation"
    }
  }
  if {![near [um [[$a getBBox] xMin]] [um [$core xMin]]]} {
    fail "[$a getName] is not against the west edge"
  }
  if {[[$b getBBox] yMin] != [[$a getBBox] yMin] || [[$b getBBox] xMin] <= [[$a getBBox] xMax]} {
    fail "[$b getName] is not east of [$a getName] in its row"
  }
}
if {[llength $bank] == 8 && [lsearch $bank ""] < 0} {
  set row_y {}
  foreach k {0 2 1 3} {
    lappend row_y [list [um [[[lindex $bank $k] getBBox] yMin]] [um [[[lindex $bank $k] getBBox] yMax]]]
  }
  lassign $row_y even_upper even_lower odd_upper odd_lower
  if {![near [lindex $even_upper 1] [um [$core yMax]]]} {
    fail "the even sandwich is not against the north edge"
  }
  foreach {upper lower name} [list $even_upper $even_lower even $odd_upper $odd_lower odd] {
    set band [expr {[lindex $upper 0] - [lindex $lower 1]}]
    puts [format "%s band %.2f um" $name $band]
    if {$band < 100.0 || $band > 140.0} {
      fail [format "the %s band is %.1f um tall, not about 120" $name $band]
    }
  }
  # Back to back, with at most the seam that the well and metal spacing
  # rules of the macros' edges need
  set seam [expr {[lindex $even_lower 0] - [lindex $odd_upper 1]}]
  puts [format "sandwich seam %.2f um" $seam]
  if {$seam > 10.0 || $seam < 0.0} {
    fail [format "the two sandwiches do not meet back to back (seam %.2f um)" $seam]
  }
  set accumulator_x1 [um [[[lindex $bank 4] getBBox] xMax]]
  set accumulator_y0 [lindex $odd_lower 0]
}

set tone [macro {u_tone_table.*}]
if {$tone ne ""} {
  if {[$tone getOrient] ne "R0" || ![near [um [[$tone getBBox] yMax]] [um [$core yMax]]]} {
    fail "the tone table is not in R0 against the north edge"
  }
  if {[info exists accumulator_x1] && [um [[$tone getBBox] xMin]] < $accumulator_x1} {
    fail "the tone table is not east of the accumulator"
  }
}

set stimulus_y ""
set stimulus_x1 ""
for {set j 0} {$j < 4} {incr j} {
  set inst [macro [format {u_stimulus.g_sram\[%d\].*} $j]]
  if {$inst eq ""} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] is not in R0"
  }
  if {$stimulus_y ne "" && [$box yMin] != $stimulus_y} {
    fail "[$inst getName] is out of the stimulus row"
  }
  if {$stimulus_x1 ne "" && [$box xMin] <= $stimulus_x1} {
    fail "[$inst getName] is not east of the stimulus macro before it"
  }
  if {$j == 0 && ![near [um [$box xMin]] [um [$core xMin]]]} {
    fail "the stimulus row does not start at the west edge"
  }
  set stimulus_y [$box yMin]
  set stimulus_x1 [$box xMax]
  set stimulus_top [um [$box yMax]]
}
if {$stimulus_y ne "" && [um $stimulus_y] - [um [$core yMin]] > 100.0} {
  fail "the stimulus row is not in the south"
}

set result [macro {u_result_store.*}]
if {$result ne "" && [info exists accumulator_y0] && [info exists stimulus_top]} {
  set box [$result getBBox]
  if {[um [$box yMin]] < $stimulus_top || [um [$box yMax]] > $accumulator_y0 + 1.0} {
    fail "the result store is not in the middle band"
  }
}

# Scan chains
# Traced from each scan input through flops and repair buffers to its scan
# output. Chains 0 to 6 run on core_clk and chain 7 on ring_clk.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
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

proc scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc buffer {inst} {
  set master [$inst getMaster]
  return [expr {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]}]
}

# Next stages of a chain from a net: scan flops whose SCD it feeds, through buffers
proc chain_loads {net} {
  set found {}
  set output ""
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set output [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[scan_flop $inst] && $pin eq "SCD"} {
      lappend found $inst
    } elseif {[buffer $inst] && $pin eq "A"} {
      lassign [chain_loads [[$inst findITerm X] getNet]] more more_output
      set found [concat $found $more]
      if {$more_output ne ""} {
        set output $more_output
      }
    }
  }
  return [list $found $output]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    incr scan_flops
  }
}
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain < 7 ? "core_clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set ended ""
  set clocks {}
  while {$net ne "NULL"} {
    lassign [chain_loads $net] loads output
    if {$output ne "" && ![llength $loads]} {
      set ended $output
      break
    }
    if {[llength $loads] != 1 || $output ne ""} {
      fail "chain $chain forks or stops after $length flops ([llength $loads] next stages)"
      break
    }
    set flop [lindex $loads 0]
    incr length
    set root [clock_root [$flop findITerm CLK]]
    if {$root ni $clocks} {
      lappend clocks $root
    }
    set net [[$flop findITerm Q] getNet]
  }
  set on_chains [expr {$on_chains + $length}]
  puts "scan chain $chain: $length flops on $clocks, ends at $ended"
  if {$ended ne "scan_out\[$chain\]"} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  if {$clocks ne [list $expected]} {
    fail "chain $chain runs on $clocks, not $expected alone"
  }
}
if {$on_chains != $scan_flops} {
  fail "$on_chains of $scan_flops scan flops are on the chains"
}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && [$master isSequential] && ![scan_flop $inst] && ![string match *lgcp* [$master getName]]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain flops have no scan input"
}

# Layers
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not Metal5"
}
set top_layer [[$block getTech] findLayer TopMetal2]
set on_top 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq $top_layer} {
        incr on_top
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr on_top
      }
      if {[$bterm getSigType] in {POWER GROUND} && $layer ne "TopMetal1"} {
        fail "supply pin [$bterm getName] is on $layer, not TopMetal1"
      }
      if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {Metal2 Metal3}} {
        fail "signal pin [$bterm getName] is on $layer"
      }
    }
  }
}
if {$on_top} {
  fail "$on_top shapes of the block are on TopMetal2"
}

# Supplies
foreach net {VDD VSS} {
  utl::teeStringBegin
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
  utl::teeStringEnd
}

if {$::failures} {
  puts "FLOORPLAN CHECK FAIL: $::failures problems"
  exit 1
}
if {[llength $open_misses]} {
  puts "FLOORPLAN CHECK OPEN: [join $open_misses {, }]"
  exit 0
}
puts "FLOORPLAN CHECK PASS"
exit 0
