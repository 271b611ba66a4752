# Macro placement from the data flow: accumulator sandwiches in the north-west,
# tone table in the north-east, stimulus row in the south-west, result store
# under the accumulator

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macro instances by master and path, matched without the escapes of the
# generate block names (u_accumulator.g_bank\[0\].u_sram.u_macro)
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc only_macro {master pattern} {
  set found [macros_of $master $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 910 "macros.tcl: $master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Origins go down onto the site and Metal2 track pitch across and the Metal3
# track pitch up, so that a macro flush with an edge stays inside the core.
# The SRAM pins follow no track pitch, so no offset aligns them all.
proc place_at {inst x y orientation} {
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  set y [expr {floor($y / 0.42 + 1e-6) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  return [list $x $y]
}

set ::accumulator_master RM_IHPSG13_1P_256x48_c2_bm_bist
set sample_master RM_IHPSG13_1P_256x32_c2_bm_bist
set tone_master RM_IHPSG13_1P_64x64_c2_bm_bist

# Accumulator
# Each sandwich is one read-modify-write lane: banks 0 and 2 for the even
# lane, 1 and 3 for the odd one, set A to the west of set B. The upper row
# of a sandwich faces its band with R0, the lower row with MX, and the even
# sandwich's lower row meets the odd sandwich's upper row at their non-pin edges.
set band_height 120.0
set set_gap 20.0
# Bank k of the accumulator is bank k mod 4 of set A (k < 4) or set B
proc bank {set index} {
  set k [expr {$set eq "b" ? $index + 4 : $index}]
  return [only_macro $::accumulator_master [format {u_accumulator.g_bank\[%d\].*} $k]]
}
lassign [size_of [bank a 0]] bank_width bank_height
set set_a_x $core_x0
set set_b_x [expr {$core_x0 + $bank_width + $set_gap}]
set even_upper_y [expr {$core_y1 - $bank_height}]
set even_lower_y [expr {$even_upper_y - $band_height - $bank_height}]
# The sandwiches meet back to back with a gap for the well and metal
# spacing between the macros' edges. Abutted, rounding to the grid left
# 0.08 um, and the kit's deck found M2.b, M4.b and NW.b1 along the seam.
set back_gap 5.04
set odd_upper_y [expr {$even_lower_y - $bank_height - $back_gap}]
set odd_lower_y [expr {$odd_upper_y - $band_height - $bank_height}]

foreach {set x} [list a $set_a_x b $set_b_x] {
  place_at [bank $set 0] $x $even_upper_y R0
  place_at [bank $set 2] $x $even_lower_y MX
  place_at [bank $set 1] $x $odd_upper_y R0
  place_at [bank $set 3] $x $odd_lower_y MX
}
set accumulator_x1 [expr {$set_b_x + $bank_width}]

# Tone table
# Against the north edge and flush east, with the Goertzel lanes below its pins
set tone [only_macro $tone_master "*u_tone_table*"]
lassign [size_of $tone] tone_width tone_height
place_at $tone [expr {$core_x1 - $tone_width}] [expr {$core_y1 - $tone_height}] R0

# Stimulus row
# One R0 row from the west edge, above a band for the transmit and receive
# registers. The gaps between the macros carry their address and write buses
# down to the pins.
set stimulus_band 50.0
set stimulus_gap 40.0
set x $core_x0
set stimulus_y [expr {$core_y0 + $stimulus_band}]
foreach inst [macros_of $sample_master "*u_stimulus*"] {
  lassign [size_of $inst] width height
  place_at $inst $x $stimulus_y R0
  set x [expr {$x + $width + $stimulus_gap}]
}

# Result store
# Back to back with the lower row of the odd sandwich and aligned with its
# east end, pins facing the middle band. It keeps the sandwiches' gap, since
# abutted it gave route-2 1,678 DRC markers along that seam.
set result [only_macro $sample_master "*u_result_store*"]
lassign [size_of $result] result_width result_height
place_at $result [expr {$accumulator_x1 - $result_width}] [expr {$odd_lower_y - $back_gap - $result_height}] R0

# Every macro fixed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![$inst isFixed]} {
    utl::error FLW 911 "macros.tcl: [$inst getName] was not placed"
  }
}
