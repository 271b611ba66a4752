# Last setup misses of a routed database, mended by buffering their weakest stage
#
# Runs on the ECO's 6_1_fill.odb after eco/eco.tcl and writes it again
# (make eco-fix), and on the base's routed database after its antenna stage
# (make route-fix: FIX_IN=5_2_route_antenna, FIX_OUT=5_2_route_fixed,
# FIX_SDC=5_1_grt.sdc, FIX_NAME=route_fix, FIX_FILL=0). The
# repairs of both only size cells and swap pins, and sizing needs room beside
# the cell, which the base's full rows seldom give. On route-16's saturating
# revision one endpoint was left at -0.017 ns at sign-off
# (u_accumulator.sample_select_low[6] to u_goertzel_bank.sample_hold[11]):
# its worst stage was an a221oi_1, which has no larger size, driving a wire
# of 0.048 pF with a slew of 1.0 ns and a delay of 0.73 ns.
#
# For each endpoint that misses setup at slow on the routed change's own
# extraction, the logic cell on its worst path with the longest stage delay
# and an output slew above ::fix_slew gets a buffer at its output, placed
# beside it, which then drives the whole net. Only the new buffers move in
# legalisation, every other cell is locked, and the two nets of each buffer
# are routed again. The result is extracted once more and its worst slack
# reported; sign-off judges it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. flow corner_spef.tcl]
foreach {name default} {FIX_IN 6_1_fill FIX_SDC eco_routed.sdc FIX_NAME eco_fix FIX_FILL 1} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $default
  }
}
if {![info exists ::env(FIX_OUT)] || $::env(FIX_OUT) eq ""} {
  set ::env(FIX_OUT) $::env(FIX_IN)
}
read_db $::env(RESULTS_DIR)/$::env(FIX_IN).odb
set ::clock_tree_built 1
set ::env(FLOW_ECO_ROOM) 0
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set ::fix_slew 0.4
set ::fix_buffer sg13g2_buf_4
set ::extract_script [file join [file dirname [file normalize [info script]]] .. flow extract.tcl]

# Extraction in a session of its own (extract_parasitics drops the router's
# patches from the database in memory), then read per corner
proc extract_and_read {stage} {
  write_db $::env(RESULTS_DIR)/$stage.odb
  set log $::env(LOG_DIR)/${stage}_extract.log
  exec env EXTRACT_STAGE=$stage EXTRACT_SDC=$::env(FIX_SDC) $::env(OPENROAD_EXE) -exit -no_init \
    -threads $::env(NUM_CORES) $::extract_script > $log 2>@1
  if {[catch {exec grep -q "FLW-0970" $log}]} {
    utl::error FLW 953 "fix.tcl: extraction of $stage did not finish (see $log)"
  }
  file delete $::env(RESULTS_DIR)/$stage.odb
  read_corner_spef $::env(RESULTS_DIR)/$stage.spef
}

proc slow_worst {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

extract_and_read $::env(FIX_NAME)_start
set start_worst [slow_worst]
utl::info FLW 950 "routed change before the fix: worst setup slack [format %.3f $start_worst] ns at slow"

# The weakest stage of each missing endpoint's worst path
set stages [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set previous ""
  set best ""
  set best_delay 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set odb_cell [sta::sta_to_db_inst $cell]
      set delay [expr {$arrival - $previous}]
      set slew [get_property $pin slew_max]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]
          && $odb_cell ne "NULL" && ![[$odb_cell getMaster] isSequential]
          && $slew > $::fix_slew && $delay > $best_delay} {
        set best $pin
        set best_delay $delay
        set best_slew $slew
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    utl::warn FLW 951 "fix.tcl: $endpoint misses by [format %.3f [get_property $path_end slack]] ns and its worst path has no logic stage with an output slew above $::fix_slew ns"
    continue
  }
  dict set stages [get_full_name $best] [list $endpoint [get_property $path_end slack] $best_delay $best_slew]
}

if {[dict size $stages] == 0} {
  utl::info FLW 952 "fix.tcl: nothing to buffer"
  file delete $::env(RESULTS_DIR)/$::env(FIX_NAME)_start.spef
  exit
}

# The buffers, each beside its driver, driving the driver's whole net
remove_fillers
source [file join [file dirname [file normalize [info script]]] .. flow route_layers.tcl]
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set touched {}
set count 0
dict for {pin_name record} $stages {
  lassign $record endpoint slack delay slew
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL"} {
    utl::error FLW 958 "fix.tcl: no instance for $pin_name"
  }
  set x [expr {[[$inst getBBox] xMin] / double([$block getDbUnitsPerMicron])}]
  set y [expr {[[$inst getBBox] yMin] / double([$block getDbUnitsPerMicron])}]
  set name $::env(FIX_NAME)_$count
  insert_buffer -buffer_cell $::fix_buffer -net $net -location [list $x $y] -buffer_name $name -net_name $name
  utl::info FLW 954 "$pin_name (stage delay [format %.3f $delay] ns, slew [format %.3f $slew] ns) on the worst path to $endpoint ([format %.3f $slack] ns): buffered"
  incr count
}

# Legalise the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Route the touched nets again
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 955 "fix.tcl: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$::env(FIX_NAME)_congestion.rpt
set route_arguments [list -output_drc $::env(REPORTS_DIR)/$::env(FIX_NAME)_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(FIX_NAME)_antennas.log
if {![design_is_routed]} {
  utl::error FLW 956 "fix.tcl: unrouted nets after the fix"
}

extract_and_read $::env(FIX_NAME)_end
utl::info FLW 957 "routed change after the fix: worst setup slack [format %.3f [slow_worst]] ns at slow (before: [format %.3f $start_worst] ns), $count buffers added"
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3

if {$::env(FIX_FILL)} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}
orfs_write_db $::env(RESULTS_DIR)/$::env(FIX_OUT).odb
