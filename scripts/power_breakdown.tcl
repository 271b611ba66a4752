# Power by clock tree, register unit and group: POWER_DB=... POWER_TABLE=... POWER_ACTIVITY=... [POWER_LIBERTY="..."] openroad -no_splash -exit scripts/power_breakdown.tcl

proc print_table {title header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  puts "\n$title"
  foreach row [list $header {*}$rows] {
    set line {}
    set column 0
    foreach cell $row {
      if {$column == 0} {
        lappend line [format "%-*s" [lindex $widths $column] $cell]
      } else {
        lappend line [format "%*s" [lindex $widths $column] $cell]
      }
      incr column
    }
    puts [string trimright [join $line "  "]]
  }
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

if {[catch {

# Inputs
foreach variable {POWER_DB POWER_TABLE POWER_ACTIVITY} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    error "$variable: cannot read $::env($variable)"
  }
}
set liberty_files {}
if {[info exists ::env(POWER_LIBERTY)]} {
  set liberty_files $::env(POWER_LIBERTY)
}
foreach file $liberty_files {
  if {![file readable $file]} {
    error "POWER_LIBERTY: cannot read $file"
  }
  read_liberty $file
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(POWER_DB) holds no block"
}

# Instance power
set handle [open $::env(POWER_TABLE)]
set line_number 1
if {[gets $handle header] < 0 || $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$::env(POWER_TABLE) line 1: not the header of a power table"
}
set table_total 0.0
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "$::env(POWER_TABLE) line $line_number: [llength $fields] fields, expected 6"
  }
  lassign $fields name cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      error "$::env(POWER_TABLE) line $line_number: '$value' is not a number"
    }
  }
  if {abs($internal + $switching + $leakage - $total) > 1e-6 * abs($total) + 1e-15} {
    error "$::env(POWER_TABLE) line $line_number: the parts do not add up to total_w"
  }
  if {[info exists power($name)]} {
    error "$::env(POWER_TABLE) line $line_number: $name is listed twice"
  }
  set power($name) [list $cell $internal $switching $leakage $total]
  set table_total [expr {$table_total + $total}]
}
close $handle
if {$line_number < 2} {
  error "$::env(POWER_TABLE) lists no instance"
}

# Pin activity
# The file ends with the loop that applies the figures, so a file without it is taken as cut short.
set handle [open $::env(POWER_ACTIVITY)]
set line_number 0
set complete 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string match "foreach *" $line]} {
    set complete 1
    break
  }
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> pin rate duty]
      || ![string is double -strict $rate] || ![string is double -strict $duty]} {
    error "$::env(POWER_ACTIVITY) line $line_number: cannot parse '$line'"
  }
  set activity([plain $pin]) $rate
}
close $handle
if {!$complete || [array size activity] == 0} {
  error "$::env(POWER_ACTIVITY) ends after line $line_number without the loop that applies it"
}

proc toggles {inst term} {
  set pin "[plain [$inst getName]].$term"
  if {![info exists ::activity($pin)]} {
    error "no activity for $pin"
  }
  return $::activity($pin)
}

# Every instance of the database must have its line, and the reverse
set instance_count 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![info exists power($name)]} {
    error "$name of the database is missing from $::env(POWER_TABLE)"
  }
  if {[lindex $power($name) 0] ne [[$inst getMaster] getName]} {
    error "$name is [[$inst getMaster] getName] in the database but [lindex $power($name) 0] in the power table"
  }
  incr instance_count
}
if {$instance_count != [array size power]} {
  error "$::env(POWER_TABLE) lists [array size power] instances, the database has $instance_count"
}

# Liberty pin capacitance in fF, by master and pin
proc pin_capacitance {master term} {
  set key $master/$term
  if {![info exists ::pin_cap($key)]} {
    set pins [get_lib_pins -quiet */$master/$term]
    if {[llength $pins] == 0} {
      error "no Liberty pin $key"
    }
    set ::pin_cap($key) [expr {[get_property [lindex $pins 0] capacitance] * 1000.0}]
  }
  return $::pin_cap($key)
}
set supply 1.20

# Clock walk from the ports
set full_rate {}
foreach clock {core_clk ring_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $clock"
  }
  if {![info exists activity($clock)]} {
    error "no activity for the port $clock"
  }
  dict set full_rate $clock $activity($clock)
  set queue [list [list [$port getNet] 1 0 $clock]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level gated root
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set term [[$iterm getMTerm] getName]
      set name [plain [$inst getName]]
      if {[info exists visited($name)]} {
        error "$name is reached twice from the clock ports"
      }
      set visited($name) 1
      if {[$master getType] eq "BLOCK"} {
        dict set sram_sinks $name [list $level $gated $root $term]
        continue
      }
      if {[string match sg13g2_slgcp* $master_name]} {
        if {$term ne "CLK"} {
          dict set other_sinks $name "$master_name/$term"
          continue
        }
        set output [$inst findITerm GCLK]
        set kind gate
      } elseif {[$master isSequential]} {
        if {$term ne "CLK"} {
          dict set other_sinks $name "$master_name/$term"
          continue
        }
        dict set register_sinks $name [list $level $gated $root]
        continue
      } else {
        set inputs 0
        set outputs {}
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} {
            incr inputs
          } elseif {[$other isOutputSignal]} {
            lappend outputs $other
          }
        }
        if {$inputs != 1 || [llength $outputs] != 1} {
          dict set other_sinks $name "$master_name/$term"
          continue
        }
        set output [lindex $outputs 0]
        set kind [expr {[string match sg13g2_inv* $master_name] ? "inverter" : "buffer"}]
      }

      # Tree cell
      set output_net [$output getNet]
      set loads {}
      set pin_load 0.0
      if {$output_net ne "NULL"} {
        foreach load [$output_net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [plain [[$load getInst] getName]]
            if {[llength $liberty_files] > 0} {
              set pin_load [expr {$pin_load + [pin_capacitance [[[$load getInst] getMaster] getName] [[$load getMTerm] getName]]}]
            }
          }
        }
      }
      set rate [toggles $inst [[$output getMTerm] getName]]
      set below [expr {$kind eq "gate" ? 1 : $gated}]
      dict set tree $name [dict create level $level master $master_name kind $kind \
        gated $below root $root rate $rate loads $loads pin_load $pin_load]
      if {$output_net ne "NULL"} {
        lappend queue [list $output_net [expr {$level + 1}] $below $root]
      }
    }
  }
}
if {![info exists tree] || ![info exists register_sinks]} {
  error "the clock walk found no tree or no register"
}

proc field {name index} {
  return [lindex $::power($name) $index]
}

# Tree cells by level and master
set by_level {}
dict for {name cell} $tree {
  set key [list [dict get $cell root] [dict get $cell level] [expr {[dict get $cell gated] ? "gated" : "ungated"}] [dict get $cell master]]
  dict update by_level $key entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0 0}}] count watts fanout
    set entry [list [incr count] [expr {$watts + [field $name 4]}] [expr {$fanout + [llength [dict get $cell loads]]}]]
  }
}
set rows {}
foreach key [lsort -dictionary [dict keys $by_level]] {
  lassign [dict get $by_level $key] count watts fanout
  lappend rows [list {*}$key $count [format %.1f [expr {double($fanout) / $count}]] [mw $watts]]
}
print_table "Clock tree cells by level and master (level 1 is driven by the port)" \
  {clock level position master count mean_fanout mW} $rows

# Tree cells by master
set by_master {}
dict for {name cell} $tree {
  set master [dict get $cell master]
  set rate [dict get $cell rate]
  dict update by_master $master entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0 0.0 0.0 0 0.0 0.0 0}}] \
      count watts internal switching leakage fanout load pin_load loaded
    incr count
    set watts [expr {$watts + [field $name 4]}]
    set internal [expr {$internal + [field $name 1]}]
    set switching [expr {$switching + [field $name 2]}]
    set leakage [expr {$leakage + [field $name 3]}]
    incr fanout [llength [dict get $cell loads]]
    if {$rate > 0} {
      set load [expr {$load + 2.0 * [field $name 2] / ($supply * $supply * $rate) * 1e15}]
      set pin_load [expr {$pin_load + [dict get $cell pin_load]}]
      incr loaded
    }
    set entry [list $count $watts $internal $switching $leakage $fanout $load $pin_load $loaded]
  }
}
set rows {}
set sums {0 0.0 0.0 0.0 0.0}
foreach master [lsort -dictionary [dict keys $by_master]] {
  lassign [dict get $by_master $master] count watts internal switching leakage fanout load pin_load loaded
  set row [list $master $count [mw $watts] [mw $internal] [mw $switching] [mw $leakage] \
    [format %.1f [expr {double($fanout) / $count}]]]
  if {$loaded == 0} {
    lappend row - - -
  } elseif {[llength $liberty_files] == 0} {
    lappend row [format %.1f [expr {$load / $loaded}]] - -
  } else {
    lappend row [format %.1f [expr {$load / $loaded}]] [format %.1f [expr {$pin_load / $loaded}]] \
      [format %.1f [expr {($load - $pin_load) / $loaded}]]
  }
  lappend rows $row
  set sums [list [expr {[lindex $sums 0] + $count}] [expr {[lindex $sums 1] + $watts}] \
    [expr {[lindex $sums 2] + $internal}] [expr {[lindex $sums 3] + $switching}] [expr {[lindex $sums 4] + $leakage}]]
}
lassign $sums count watts internal switching leakage
lappend rows [list all $count [mw $watts] [mw $internal] [mw $switching] [mw $leakage] - - - -]
print_table "Clock tree cells by master (load_fF from switching power and output toggles, wire_fF = load_fF - pin_fF)" \
  {master count mW internal_mW switching_mW leakage_mW mean_fanout load_fF pin_fF wire_fF} $rows
if {[llength $liberty_files] == 0} {
  puts "Pin and wire load not split: POWER_LIBERTY is not set."
}

# Full clock rate against gated
set by_rate {}
dict for {name cell} $tree {
  set root [dict get $cell root]
  set full [expr {[dict get $cell rate] >= 0.999 * [dict get $full_rate $root]}]
  set key [list $root [expr {$full ? "full" : "below"}] [expr {[dict get $cell gated] ? "gated" : "ungated"}] [dict get $cell master]]
  set rate [dict get $cell rate]
  dict update by_rate $key entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0 0.0 0.0 0.0 0}}] count watts internal switching load pin_load loaded
    set entry [list [incr count] [expr {$watts + [field $name 4]}] \
      [expr {$internal + [field $name 1]}] [expr {$switching + [field $name 2]}] $load $pin_load $loaded]
    if {$rate > 0} {
      lset entry 4 [expr {$load + 2.0 * [field $name 2] / ($supply * $supply * $rate) * 1e15}]
      lset entry 5 [expr {$pin_load + [dict get $cell pin_load]}]
      lset entry 6 [incr loaded]
    }
  }
}
set rows {}
foreach key [lsort -dictionary [dict keys $by_rate]] {
  lassign [dict get $by_rate $key] count watts internal switching load pin_load loaded
  set row [list {*}$key $count [mw $watts] [mw $internal] [mw $switching]]
  if {$loaded == 0} {
    lappend row - - -
  } elseif {[llength $liberty_files] == 0} {
    lappend row [format %.1f [expr {$load / $loaded}]] - -
  } else {
    lappend row [format %.1f [expr {$load / $loaded}]] [format %.1f [expr {$pin_load / $loaded}]] \
      [format %.1f [expr {($load - $pin_load) / $loaded}]]
  }
  lappend rows $row
}
print_table "Clock tree cells by output rate (full: output toggles at the port's rate) and position (gated: below a clock gate)" \
  {clock rate position master count mW internal_mW switching_mW load_fF pin_fF wire_fF} $rows

# Clock sinks below each tree cell
set order {}
dict for {name cell} $tree {
  lappend order [list [dict get $cell level] $name]
}
foreach entry [lsort -integer -decreasing -index 0 $order] {
  set name [lindex $entry 1]
  set count 0
  foreach load [dict get $tree $name loads] {
    if {[dict exists $tree $load]} {
      incr count $sinks_below($load)
    } elseif {[dict exists $register_sinks $load] || ([info exists sram_sinks] && [dict exists $sram_sinks $load])} {
      incr count
    }
  }
  set sinks_below($name) $count
}

# Branches without a sink
set dead {}
dict for {name cell} $tree {
  if {$sinks_below($name) > 0} {
    continue
  }
  regexp {^[A-Za-z]+(_[A-Za-z]+)*} $name prefix
  set key [list $prefix [dict get $cell master]]
  dict update dead $key entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0 0}}] count watts fanout
    set entry [list [incr count] [expr {$watts + [field $name 4]}] [expr {$fanout + [llength [dict get $cell loads]]}]]
  }
}
set rows {}
set dead_count 0
set dead_watts 0.0
foreach key [lsort -dictionary [dict keys $dead]] {
  lassign [dict get $dead $key] count watts fanout
  lappend rows [list {*}$key $count $fanout [mw $watts]]
  incr dead_count $count
  set dead_watts [expr {$dead_watts + $watts}]
}
lappend rows [list all - $dead_count - [mw $dead_watts]]
print_table "Clock tree cells with no register or SRAM below them, by name prefix" \
  {prefix master count loads mW} $rows

# Delay buffers and single-fanout chains
set rows {}
set delay_names [lsort -dictionary [lsearch -all -inline [dict keys $tree] delaybuf_*]]
set delay_masters {}
set delay_watts 0.0
foreach name $delay_names {
  dict incr delay_masters [dict get $tree $name master]
  set delay_watts [expr {$delay_watts + [field $name 4]}]
}
puts "\nDelay buffers (delaybuf_*): [llength $delay_names] cells, [mw $delay_watts] mW, masters $delay_masters"
foreach name [dict keys $tree] {
  set cell [dict get $tree $name]
  set loads [dict get $cell loads]
  if {[dict get $cell kind] eq "buffer" && [llength $loads] == 1 && [dict exists $tree [lindex $loads 0]]
      && [dict get $tree [lindex $loads 0] kind] eq "buffer" && $sinks_below([lindex $loads 0]) > 0} {
    set next($name) [lindex $loads 0]
    set previous([lindex $loads 0]) $name
  }
}
set chains {}
foreach name [array names next] {
  if {[info exists previous($name)]} {
    continue
  }
  set members [list $name]
  while {[info exists next([lindex $members end])]} {
    lappend members $next([lindex $members end])
  }
  set watts 0.0
  foreach member $members {
    set watts [expr {$watts + [field $member 4]}]
  }
  lappend chains [list [llength $members] $watts $members]
}
set chained 0
set chain_watts 0.0
foreach chain [lsort -integer -decreasing -index 0 $chains] {
  lassign $chain length watts members
  incr chained $length
  set chain_watts [expr {$chain_watts + $watts}]
  set masters {}
  foreach member $members {
    dict incr masters [dict get $tree $member master]
  }
  set first [dict get $tree [lindex $members 0]]
  lappend rows [list [lindex $members 0] [lindex $members end] [dict get $first root] \
    [dict get $first level] $length [expr {[dict get $first gated] ? "gated" : "ungated"}] $masters [mw $watts]]
}
print_table "Chains of single-fanout buffers in the clock tree ([llength $chains] chains, $chained cells, [mw $chain_watts] mW)" \
  {first last clock first_level cells position masters mW} $rows

# Levels from the port to the registers and SRAMs
set rows {}
foreach clock [dict keys $full_rate] {
  foreach {label sinks} [list registers $register_sinks SRAMs [expr {[info exists sram_sinks] ? $sram_sinks : {}}]] {
    set levels {}
    set histogram {}
    dict for {name sink} $sinks {
      if {[lindex $sink 2] eq $clock} {
        lappend levels [lindex $sink 0]
        dict incr histogram [lindex $sink 0]
      }
    }
    if {[llength $levels] == 0} {
      continue
    }
    set mode [lindex [lsort -integer -decreasing -stride 2 -index 1 $histogram] 0]
    set spread {}
    foreach level [lsort -integer [dict keys $histogram]] {
      lappend spread "$level:[dict get $histogram $level]"
    }
    lappend rows [list $clock $label [llength $levels] [tcl::mathfunc::min {*}$levels] \
      [median $levels] $mode [tcl::mathfunc::max {*}$levels] [join $spread " "]]
  }
}
print_table "Cells from the clock port to the clock pin" \
  {clock sinks count min median most max levels:count} $rows
if {[info exists other_sinks]} {
  dict for {name pin} $other_sinks {
    puts "Other clock load: $name ($pin)"
  }
}

# Registers by unit
set by_unit {}
set unclocked 0
set register_watts 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK" || [string match sg13g2_slgcp* [$master getName]]} {
    continue
  }
  set name [plain [$inst getName]]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
  set rate [toggles $inst CLK]
  if {[dict exists $register_sinks $name]} {
    set position [expr {[lindex [dict get $register_sinks $name] 1] ? "gated" : "ungated"}]
  } else {
    set position unclocked
    incr unclocked
  }
  dict update by_unit $unit entry {
    if {![info exists entry]} {
      set entry [dict create count 0 watts 0.0 gated 0 ungated 0 unclocked 0 gated_rate 0.0 ungated_rate 0.0 \
        gated_watts 0.0 ungated_watts 0.0 unclocked_watts 0.0]
    }
    dict incr entry count
    dict incr entry $position
    dict set entry watts [expr {[dict get $entry watts] + [field $name 4]}]
    dict set entry ${position}_watts [expr {[dict get $entry ${position}_watts] + [field $name 4]}]
    if {$position ne "unclocked"} {
      dict set entry ${position}_rate [expr {[dict get $entry ${position}_rate] + $rate}]
    }
  }
  set register_watts [expr {$register_watts + [field $name 4]}]
}
set rows {}
set sums [dict create count 0 ungated 0 gated 0 ungated_watts 0.0 gated_watts 0.0]
foreach unit [lsort -dictionary [dict keys $by_unit]] {
  set entry [dict get $by_unit $unit]
  set count [dict get $entry count]
  foreach key [dict keys $sums] {
    dict set sums $key [expr {[dict get $sums $key] + [dict get $entry $key]}]
  }
  set row [list $unit $count [mw [dict get $entry watts]] \
    [format %.2f [expr {[dict get $entry watts] / $count * 1e6}]] \
    [dict get $entry ungated] [mw [dict get $entry ungated_watts]] \
    [dict get $entry gated] [mw [dict get $entry gated_watts]]]
  foreach position {ungated gated} {
    if {[dict get $entry $position] > 0} {
      lappend row [format %.2f [expr {[dict get $entry ${position}_rate] / [dict get $entry $position] / 1e6}]]
    } else {
      lappend row -
    }
  }
  lappend rows $row
}
set flops [dict get $sums count]
lappend rows [list all $flops [mw $register_watts] [format %.2f [expr {$register_watts / $flops * 1e6}]] \
  [dict get $sums ungated] [mw [dict get $sums ungated_watts]] [dict get $sums gated] [mw [dict get $sums gated_watts]] - -]
print_table "Registers by unit (clock-pin toggles in millions a second, mean over the unit's flops)" \
  {unit flops mW uW_per_flop ungated ungated_mW gated gated_mW ungated_Mtoggles gated_Mtoggles} $rows
if {$unclocked > 0} {
  puts "Registers not reached from a clock port: $unclocked"
}

# Totals by group
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  if {[dict exists $tree $name] && [dict get $tree $name kind] ne "gate"} {
    set group "clock tree"
  } elseif {[string match sg13g2_slgcp* [$master getName]]} {
    set group "clock gates"
  } elseif {[$master getType] eq "BLOCK"} {
    set group SRAMs
  } elseif {[$master isSequential]} {
    set group registers
  } else {
    set group "other logic"
  }
  dict update groups $group entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0 0.0 0.0}}] count watts internal switching leakage
    set entry [list [incr count] [expr {$watts + [field $name 4]}] [expr {$internal + [field $name 1]}] \
      [expr {$switching + [field $name 2]}] [expr {$leakage + [field $name 3]}]]
  }
}
set rows {}
set sum 0.0
foreach group {"clock tree" registers "clock gates" SRAMs "other logic"} {
  if {![dict exists $groups $group]} {
    error "no instance in the group $group"
  }
  lassign [dict get $groups $group] count watts internal switching leakage
  lappend rows [list $group $count [mw $watts] [format %.1f [expr {100.0 * $watts / $table_total}]] \
    [mw $internal] [mw $switching] [mw $leakage]]
  set sum [expr {$sum + $watts}]
}
lappend rows [list all $instance_count [mw $sum] 100.0 - - -]
print_table "Totals by group" {group cells mW percent internal_mW switching_mW leakage_mW} $rows

set difference [expr {$sum - $table_total}]
set relative [expr {100.0 * abs($difference) / $table_total}]
puts [format "\nCheck: groups %.4f mW, power table %.4f mW, difference %.4f mW (%.5f%%)" \
  [expr {$sum * 1e3}] [expr {$table_total * 1e3}] [expr {$difference * 1e3}] $relative]
if {$relative > 0.1} {
  error "the groups differ from the power table by over 0.1%"
}

} message]} {
  puts "Error: power_breakdown.tcl: $message"
  exit 1
}
