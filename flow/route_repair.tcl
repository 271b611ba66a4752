# Repair on the routed database
# The stage's full detailed route changes long nets after the last repair on
# global routes, so slew, capacitance, setup and hold are repaired again on
# the extracted wires. Only the nets of new, resized or moved cells are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] corner_spef.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
set round [expr {[info exists ::env(REPAIR_ROUND)] ? $::env(REPAIR_ROUND) : 1}]
lassign [dict get {1 {5_2_route_first 5_2_route_repaired} 2 {5_2_route_repaired 5_2_route_resized} 3 {5_2_route_resized 5_2_route_mended}} $round] round_in round_out
load_design $round_in.odb 5_1_grt.sdc
# The third round repairs what sign-off will read, without the room for the
# late change that the earlier stages keep on the write-data registers
if {$round == 3} {
  unset_clock_uncertainty -setup [get_pins {u_accumulator.even_write_data*/CLK u_accumulator.odd_write_data*/CLK}]
  set ::env(FLOW_ECO_ROOM) 0
}
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics and the constraints against the built tree
read_corner_spef $::env(RESULTS_DIR)/$round_in.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/${round_in}_electrical.rpt

# Cells and connections before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

# A later round resizes and swaps pins on the setup paths that still miss,
# and buffers only the nets that its extraction shows over a limit or short
# of hold: on route-2, the first round's reroute left 4 slew pins and 8
# hold misses at the stimulus SRAMs' data pins that a resizing round kept.
# Its margins are 10% on slew and capacitance, against the first round's 30%,
# so that it buffers nets near a limit and not every long net again.
# Nets that repair_design leaves over the slew limit
# On route-3 it counted a 332 um net driven by an o21ai_1 (a cell with one
# size) as repaired and changed nothing, and sign-off read 2.555 ns against
# 2.507 ns at slow. Each net still over the limit gets a buf_4 halfway
# between its driver and its loads.
set ::slew_buffers 0
set ::round $round
proc mend_slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  set rows 0
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      utl::error FLW 974 "route_repair.tcl: unread slew line '$line'"
    }
    incr rows
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  if {$rows != [sta::max_slew_violation_count]} {
    utl::error FLW 975 "route_repair.tcl: read $rows slew violations of [sta::max_slew_violation_count]"
  }

  # Driver and loads by object
  # The database spells bus bits with escapes that STA names leave out
  # (u_accumulator.g_bank\[2\].dout\[9\]), so no name is looked up again.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name net} $nets {
    set driver ""
    set loads {}
    set lx 0
    set ly 0
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 966 "route_repair.tcl: no database pin for [get_full_name $pin] on $name"
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[get_property $pin direction] eq "output"} {
        set driver [list $x $y]
      } else {
        lappend loads $pin
        set lx [expr {$lx + $x}]
        set ly [expr {$ly + $y}]
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      utl::error FLW 976 "route_repair.tcl: slew net $name has no driver or no load"
    }
    lassign $driver dx dy
    set n [llength $loads]
    set x [expr {($dx + $lx / $n) / 2.0 / $dbu}]
    set y [expr {($dy + $ly / $n) / 2.0 / $dbu}]
    # Without its own names insert_buffer stops on signal 11 (makeNewInstName)
    set index [incr ::slew_buffers]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $x $y] \
      -buffer_name slew_buffer_${::round}_$index -net_name slew_net_${::round}_$index
    utl::info FLW 977 "slew net $name: buf_4 at ($x, $y) for $n loads"
  }
  return [dict size $nets]
}

# Weak drivers on the paths that still miss setup
# The resizing rounds can't help a cell with one size that drives a long net:
# on route-4 an o21ai_1 took 1.19 ns into 0.062 pF of wire with a 0.97 ns edge
# on the accumulator's sample read, and setup missed by 0.063 ns. Each driver
# on a failing path whose edge is over 0.5 ns and whose delay is over 0.5 ns,
# and which is not a buffer or a flop, gets a buf_8 beside it that takes all
# its loads.
proc mend_setup_paths {} {
  sta::redirect_string_begin
  report_checks -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 -format full
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+\s+[v^]\s+(\S+) \((\S+)\)$} $line -> cap slew delay pin cell]} {
      if {$slew > 0.5 && $delay > 0.5 && ![string match sg13g2_buf_* $cell] && ![string match sg13g2_*df* $cell]} {
        dict set drivers $pin $cell
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  dict for {name cell} $drivers {
    set pin [get_pins $name]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {![llength $loads]} {
      utl::error FLW 978 "route_repair.tcl: $name drives no input"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} {
      utl::error FLW 959 "route_repair.tcl: no database instance for $name"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr index
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x $y] \
      -buffer_name setup_buffer_$index -net_name setup_net_$index
    utl::info FLW 979 "weak driver $name ($cell): buf_8 beside it for [llength $loads] loads"
  }
  return $index
}

if {$round == 1} {
  # Clock buffers sized again on the extracted wires
  # The tree stage sizes them on placement estimates, and route-9's routed
  # wire took one buf_2 leaf of the stimulus SRAM 1 address registers to
  # 167 ps at typical, over the clock-pin slew limit of 150 ps.
  set ::clock_sizing_extracted 1
  source [file join [file dirname [info script]] clock_sizing.tcl]
  repair_design_helper
  repair_timing_helper -setup
  if {[remove_rebuffer_chains]} {
    repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone"
  }
  repair_timing_helper -hold
} elseif {$round == 2} {
  log_cmd repair_design -verbose -slew_margin 10 -cap_margin 10 -match_cell_footprint
  mend_slew_nets
  repair_timing_helper -setup -sequence "sizeup,swap"
  repair_timing_helper -hold
} else {
  mend_setup_paths
  mend_slew_nets
  repair_timing_helper -setup -sequence "sizeup,swap"
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
global_connect

# Nets to route again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] != $count} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 972 "[dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

# Detailed routing of the changed nets, then antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/${round_out}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_repair.log -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/${round_out}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 973 "unrouted nets after repair"
}
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/$round_out.odb
