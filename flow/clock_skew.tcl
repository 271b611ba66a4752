# Clock skew of a sign-off run at the slow corner, as OpenSTA reports it
# (SKEW_DB, SKEW_SPEF, SKEW_SDC: the run's layout/final.odb,
# parasitics/slow_1p08V_125C.spef and timing/func/slow_1p08V_125C/effective.sdc)
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach path [list $::env(SKEW_DB) $::env(SKEW_SPEF) $::env(SKEW_SDC)] {
  if {![file readable $path]} {
    puts "Error: $path is missing"
    exit 1
  }
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(SKEW_DB)
read_spef $::env(SKEW_SPEF)
source $::env(SKEW_SDC)

report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_clock_latency -clock core_clk -digits 3

# Register arrivals by unit
set units {}
foreach pin [sta::all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  set unit [lindex [split [get_full_name $pin] .] 0]
  dict lappend units $unit $arrival
}
foreach unit [lsort [dict keys $units]] {
  set values [lsort -real [dict get $units $unit]]
  puts [format "%-22s %5d clock pins, arrival %.3f to %.3f ns" $unit [llength $values] [lindex $values 0] [lindex $values end]]
}

# Latest and earliest register clock pins
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
}
set sorted [lsort -real -index 0 $arrivals]
foreach entry [concat [lrange $sorted 0 2] [lrange $sorted end-5 end]] {
  puts [format "arrival %.3f ns %s" {*}$entry]
}
