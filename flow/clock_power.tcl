# Power estimate of a placed database with a sign-off run's activity
# (CLOCK_POWER_DB, CLOCK_POWER_ACTIVITY; openroad -no_splash -exit flow/clock_power.tcl)

# Inputs
set platform /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach path [list $::env(CLOCK_POWER_DB) $::env(CLOCK_POWER_ACTIVITY)] {
  if {![file readable $path]} {
    puts "Error: $path is missing"
    exit 1
  }
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(CLOCK_POWER_DB)

# Clocks and wires at typical
create_clock -name core_clk -period 6.25 [get_ports core_clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
foreach {layer resistance capacitance} {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
estimate_parasitics -placement

# Activity of the sign-off run, by pin name
namespace eval ::so {}
source $::env(CLOCK_POWER_ACTIVITY)

# Tree cells that the run did not have take the activity of the clock or
# gate above them, since the power engine would otherwise clock every cell
# behind a gate at the full rate
set block [ord::get_db_block]
set queue {}
foreach port {core_clk ring_clk} {
  lappend queue [list [[$block findBTerm $port] getNet] $::so::activity($port) 0]
}
set tree_cells {}
set seen {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net activity depth
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    set pin_name "$name.[[$iterm getMTerm] getName]"
    if {![info exists ::so::activity($pin_name)]} {
      set estimate($pin_name) $activity
    }
    if {[$master getType] eq "BLOCK" || ([$master isSequential] && ![string match *lgcp* [$master getName]])} {
      continue
    }
    set out_activity $activity
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      set out_name "$name.[[$out getMTerm] getName]"
      if {[info exists ::so::activity($out_name)]} {
        set out_activity $::so::activity($out_name)
      } elseif {[string match *lgcp* [$master getName]]} {
        puts "Error: no activity for gate output $out_name"
        exit 1
      } else {
        set estimate($out_name) $out_activity
      }
      lappend tree_cells [list $inst $out_activity [expr {$depth + 1}]]
      lappend queue [list [$out getNet] $out_activity [expr {$depth + 1}]]
    }
  }
}

foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists estimate($name)]} {
    sta::set_power_pin_activity $pin {*}$estimate($name)
  }
}
puts "[array size estimate] tree pins estimated from the gate or clock above"

# Totals
report_power -digits 4
set by_master {}
set levels {}
set level_power {}
set full 0.0
set gated 0.0
foreach entry $tree_cells {
  lassign $entry inst activity level
  lassign [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] internal switching leakage total
  set master [[$inst getMaster] getName]
  dict incr by_master "$master count" 1
  if {![dict exists $by_master "$master power"]} {
    dict set by_master "$master power" 0.0
  }
  dict set by_master "$master power" [expr {[dict get $by_master "$master power"] + $total}]
  if {[lindex $activity 0] > 2.5e8} {
    dict incr levels "$level $master"
    if {![dict exists $level_power "$level $master"]} {
      dict set level_power "$level $master" 0.0
    }
    dict set level_power "$level $master" [expr {[dict get $level_power "$level $master"] + $total}]
    set full [expr {$full + $total}]
  } else {
    set gated [expr {$gated + $total}]
  }
}
foreach key [lsort [dict keys $by_master "* count"]] {
  set master [lindex $key 0]
  puts [format "tree %-22s %5d %8.3f mW" $master [dict get $by_master $key] [expr {1e3 * [dict get $by_master "$master power"]}]]
}
puts [format "tree cells %d, full rate %.3f mW, below a gate %.3f mW" [llength $tree_cells] [expr {1e3 * $full}] [expr {1e3 * $gated}]]
foreach key [lsort -dictionary [dict keys $levels]] {
  puts [format "full-rate level %2d %-18s %5d %7.3f mW" {*}$key [dict get $levels $key] [expr {1e3 * [dict get $level_power $key]}]]
}
