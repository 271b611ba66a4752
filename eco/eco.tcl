# Late change on the routed base: saturating write-back, the overflow flag and ID version 2

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. flow corner_spef.tcl]
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
# The base flow's room for this change is not applied to the change itself
set ::env(FLOW_ECO_ROOM) 0
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

if {![file exists $::env(ECO_START_SPEF)]} {
  utl::error FLW 977 "eco.tcl: no base extraction $::env(ECO_START_SPEF)"
}

# Base cells and connections
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Incremental routing follows every edit from here on
source [file join [file dirname [file normalize [info script]]] .. flow route_layers.tcl]
global_route -start_incremental

set fanout_limit 8
set ::added {}

# Registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} name
    dict set registers $name $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    utl::error FLW 970 "eco.tcl: no register $name"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "eco.tcl: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [center $inst] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $insts]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Distance from (x, y) to the nearest pin of a net
proc nearest {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Cell and net creation
# New cells are named after their output net with _cell added, since a
# Verilog netlist cannot hold a cell and a net of one name.
proc new_cell {master name} {
  if {[string match eco_* $name]} {
    append name _cell
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 972 "eco.tcl: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_near {inst references} {
  place_at $inst {*}[centroid $references]
}

# A net of the signal or of its inverse with room for one more load
# The signal's tree of buffers and inverters is searched from its root for the
# net with fewer than eight loads whose nearest pin lies closest to (x, y).
# The answer is that net and 1 where it carries the inverse. With any_polarity
# 0 only nets of the signal itself are taken. Where none has room, one load of
# the root moves to a new buffer, which then has room.
proc tap {net x y {any_polarity 0}} {
  global fanout_limit
  set root $net
  set root_inverted 0
  while {1} {
    set source [driver $root]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    if {[is_buffer $inst]} {
      set root [pin_net $inst A]
    } elseif {[is_inverter $inst]} {
      set root [pin_net $inst A]
      set root_inverted [expr {!$root_inverted}]
    } else {
      break
    }
  }

  set best ""
  set queue [list $root $root_inverted]
  while {[llength $queue]} {
    set queue [lassign $queue candidate inverted]
    if {[loads $candidate] < $fanout_limit && ($any_polarity || !$inverted)} {
      set cost [nearest $candidate $x $y]
      if {$best eq "" || $cost < $best_cost} {
        set best $candidate
        set best_inverted $inverted
        set best_cost $cost
      }
    }
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend queue [pin_net $inst X] $inverted
      } elseif {[is_inverter $inst]} {
        lappend queue [pin_net $inst Y] [expr {!$inverted}]
      }
    }
  }
  if {$best ne ""} {
    return [list $best $best_inverted]
  }

  set count [llength $::added]
  set buffer [new_cell sg13g2_buf_2 "eco_tap_$count"]
  set output [new_net "eco_tap_$count"]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set moved [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      break
    }
  }
  join_pin $moved $pin $output
  join_pin $buffer A $root
  join_pin $buffer X $output
  place_near $buffer [list $moved]
  return [list $output $root_inverted]
}

# Connect a pin to a signal, through a net of the signal with room
proc join_signal {inst pin net x y} {
  join_pin $inst $pin [lindex [tap $net $x $y] 0]
}

# A copy of a base signal beside the new logic
# The base net takes one small input, and the copy drives the new loads. A
# tap on the inverse gets an inverter instead of a buffer.
proc local_signal {name net x y {master sg13g2_buf_2}} {
  lassign [tap $net $x $y 1] source inverted
  if {$inverted} {
    set cell [new_cell [string map {buf inv} $master] $name]
    set output_pin Y
  } else {
    set cell [new_cell $master $name]
    set output_pin X
  }
  join_pin $cell A $source
  set output [new_net $name]
  join_pin $cell $output_pin $output
  place_at $cell $x $y
  return $output
}

proc gate {master name inputs} {
  set cell [new_cell $master $name]
  foreach {pin net} $inputs {
    join_pin $cell $pin $net
  }
  set output [new_net $name]
  foreach output_pin {X Y} {
    if {[$cell findITerm $output_pin] ne "NULL"} {
      join_pin $cell $output_pin $output
    }
  }
  return $output
}

proc cell_of {net} {
  return [[driver $net] getInst]
}

# Band copies of the shared controls
# Each accumulator band gets its own buffer of the bank pair, the capture set,
# add_first and add_valid, between its two sign registers. These registers
# select the read data for every adder bit, so the new logic never loads
# them directly.
set controls {
  index u_accumulator.add_index[0]
  set   u_sequencer.capture_set
  first u_accumulator.add_first
  valid u_accumulator.add_valid
}
set band_controls [dict create]
foreach lane {even odd} {
  set signs [list [register u_accumulator.${lane}_write_data\[23\]] [register u_accumulator.${lane}_write_data\[47\]]]
  lassign [centroid $signs] x y
  foreach {key name} $controls {
    dict set band_controls $lane $key [local_signal eco_${lane}_$key [pin_net [register $name] Q] $x $y]
  }
}

# Saturation of one 24-bit sum
# The wrapped sum's sign is the D net of the sign bit's write register, which
# holds the sum while add_valid is high and the register's own output
# otherwise. A sum can overflow only when both operands have one sign, which
# is known early (the positive and negative cases), and the late wrapped sign
# only decides whether the case overflows.
set selects [dict create]
foreach {lane half} {even i even q odd i odd q} {
  set prefix "eco_${lane}_${half}"
  set low [expr {$half eq "i" ? 0 : 24}]
  set first_bank [expr {$lane eq "even" ? 0 : 1}]
  set sample_bit [expr {($lane eq "even" ? 0 : 32) + ($half eq "i" ? 15 : 31)}]
  set sign_register [register u_accumulator.${lane}_write_data\[[expr {$low + 23}]\]]
  set wrapped_sign [pin_net $sign_register D]
  lassign [center $sign_register] x y

  # Base sign from the bank read registers, zero in the first period
  set read_sign [new_cell sg13g2_mux4_1 ${prefix}_read_sign]
  for {set k 0} {$k < 4} {incr k} {
    set dout [register u_accumulator.g_bank\[[expr {$first_bank + 2 * $k}]\].dout\[[expr {$low + 23}]\]]
    join_signal $read_sign A$k [pin_net $dout Q] $x $y
  }
  join_pin $read_sign S0 [dict get $band_controls $lane index]
  join_pin $read_sign S1 [dict get $band_controls $lane set]
  set read_sign_net [new_net ${prefix}_read_sign]
  join_pin $read_sign X $read_sign_net
  set base_sign [gate sg13g2_nor2b_1 ${prefix}_base_sign [list A [dict get $band_controls $lane first] B_N $read_sign_net]]

  set sample_sign [local_signal ${prefix}_sample_sign [pin_net [register u_accumulator.add_data\[$sample_bit\]] Q] $x $y sg13g2_buf_4]

  # Overflow cases
  set valid [dict get $band_controls $lane valid]
  set both_clear [gate sg13g2_nor2_1 ${prefix}_both_clear [list A $sample_sign B $base_sign]]
  set positive [gate sg13g2_and2_1 ${prefix}_positive [list A $valid B $both_clear]]
  set negative [gate sg13g2_and3_1 ${prefix}_negative [list A $valid B $sample_sign C $base_sign]]
  set select [gate sg13g2_mux2_1 ${prefix}_saturate [list A0 $negative A1 $positive S $wrapped_sign]]
  set not_positive [gate sg13g2_inv_1 ${prefix}_not_positive [list A $positive]]
  set not_negative [gate sg13g2_inv_1 ${prefix}_not_negative [list A $negative]]
  set sign_sent [list [gate sg13g2_buf_8 ${prefix}_sign_sent_0 [list A $wrapped_sign]] \
                     [gate sg13g2_buf_8 ${prefix}_sign_sent_1 [list A $wrapped_sign]]]
  foreach net [concat [list $read_sign_net $base_sign $sample_sign $both_clear $positive $negative $select $not_positive $not_negative] $sign_sent] {
    place_at [cell_of $net] $x $y
  }
  # The select is the overflow of this sum, and feeds only the flag
  dict set selects $lane $half $select

  # Set and keep terms for each four bits
  # A positive overflow (both operands positive, wrapped sign set) sets bits
  # 0 to 22, and a negative one (both negative, wrapped sign clear) clears
  # them, so each bit is wrapped & keep | set with set = positive & sign and
  # keep = ~negative | sign. The wrapped sign then passes one buffer and two
  # gates to the D pins, where the mux of route-2's trial took a mux, a
  # buffer and a mux with the select's long net between them. Groups of
  # eight bits left each term 0.12 pF of wire and 0.55 ns on the trial of
  # this stage on route-3, so each term drives four bits.
  set group_sets {}
  set group_keeps {}
  for {set k 0} {$k < 6} {incr k} {
    set group {}
    for {set bit [expr {4 * $k}]} {$bit < min(4 * $k + 4, 23)} {incr bit} {
      lappend group [register u_accumulator.${lane}_write_data\[[expr {$low + $bit}]\]]
    }
    lassign [centroid $group] gx gy
    set sent [lindex $sign_sent [expr {$k / 3}]]
    set group_set [gate sg13g2_and2_2 ${prefix}_set_$k [list A $positive B $sent]]
    set group_keep [gate sg13g2_or2_2 ${prefix}_keep_$k [list A $not_negative B $sent]]
    place_at [cell_of $group_set] $gx $gy
    place_at [cell_of $group_keep] $gx $gy
    lappend group_sets $group_set
    lappend group_keeps $group_keep
  }

  # Write data gates ahead of the D pins
  # The sign bit is cleared by a positive overflow and set by a negative one,
  # which is sign & ~positive | negative, since a sum that cannot overflow
  # keeps its wrapped sign.
  for {set bit 0} {$bit < 24} {incr bit} {
    set target [register u_accumulator.${lane}_write_data\[[expr {$low + $bit}]\]]
    set wrapped [pin_net $target D]
    if {$bit == 23} {
      set output [gate sg13g2_a21o_1 ${prefix}_bit_$bit [list A1 $wrapped A2 $not_positive B1 $negative]]
    } else {
      set k [expr {$bit / 4}]
      set output [gate sg13g2_a21o_1 ${prefix}_bit_$bit [list A1 $wrapped A2 [lindex $group_keeps $k] B1 [lindex $group_sets $k]]]
    }
    join_pin $target D $output
    place_near [cell_of $output] [list $target]
  }
}

# Register decode in frm_regs
# The state register is one-hot after synthesis. DECODE is the bit whose next
# value reads only one other state bit and the two synchronisers, since IDLE
# is left only for DECODE.
proc fanin_registers {net} {
  set found [dict create]
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set source [driver $net]
    if {$source eq ""} {
      continue
    }
    set inst [$source getInst]
    if {[[$inst getMaster] isSequential]} {
      regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} name
      dict set found $name 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [dict keys $found]
}

set decode ""
dict for {name inst} $registers {
  if {![string match u_regs.state* $name]} {
    continue
  }
  set sources [fanin_registers [pin_net $inst D]]
  set states [lsearch -all -inline $sources u_regs.state*]
  set synchronisers [lsearch -all -inline $sources u_regs.u_*sync*]
  if {[llength $states] == 1 && [llength $synchronisers] == 2 && [llength $sources] == 3} {
    lappend decode $inst
  }
}
if {[llength $decode] != 1} {
  utl::error FLW 973 "eco.tcl: [llength $decode] state bits look like DECODE"
}
set response [register u_regs.response_rdata\[0\]]
lassign [center $response] rx ry
proc address {bit} {
  global rx ry
  return [lindex [tap [pin_net [register u_regs.access_address\[$bit\]] Q] $rx $ry] 0]
}
set decode_state [lindex [tap [pin_net [lindex $decode 0] Q] $rx $ry] 0]
set access_write [lindex [tap [pin_net [register u_regs.access_write] Q] $rx $ry] 0]

# Address bits 1 and 3 to 15 clear, shared by registers 0 and 5
set zero_groups {}
foreach {name bits} {3 {3 4 5 6} 7 {7 8 9 10} 11 {11 12 13 14}} {
  lappend zero_groups [gate sg13g2_nor4_1 eco_address_zero_$name [list A [address [lindex $bits 0]] B [address [lindex $bits 1]] C [address [lindex $bits 2]] D [address [lindex $bits 3]]]]
}
lappend zero_groups [gate sg13g2_nor2_1 eco_address_zero_15 [list A [address 15] B [address 1]]]
set high_zero [gate sg13g2_and4_1 eco_address_high_zero [list A [lindex $zero_groups 0] B [lindex $zero_groups 1] C [lindex $zero_groups 2] D [lindex $zero_groups 3]]]

# Register 0x0005: overflow flag read and clear
set register5 [gate sg13g2_and4_1 eco_register_5 [list A $high_zero B [address 2] C [address 0] D $decode_state]]
set read_enable [gate sg13g2_inv_1 eco_access_read [list A $access_write]]
set keep [gate sg13g2_nand3_1 eco_overflow_keep [list A $register5 B $access_write C [lindex [tap [pin_net [register u_regs.access_wdata\[0\]] Q] $rx $ry] 0]]]

# Register 0x0000: ID version 0x02 in bits 15:8
# The base loads 0x01 there on a register read of address 0, which never has
# another status, so bit 8 is cleared and bit 9 set in that case.
set id_low [gate sg13g2_nor3_1 eco_id_low [list A [address 2] B [address 0] C $access_write]]
set id_read [gate sg13g2_and3_1 eco_id_read [list A $high_zero B $id_low C $decode_state]]
set bit8 [register u_regs.response_rdata\[8\]]
set bit9 [register u_regs.response_rdata\[9\]]
join_pin $bit8 D [gate sg13g2_nor2b_1 eco_response_bit_8 [list A $id_read B_N [pin_net $bit8 D]]]
join_pin $bit9 D [gate sg13g2_or2_1 eco_response_bit_9 [list A [pin_net $bit9 D] B $id_read]]
place_near [cell_of [pin_net $bit8 D]] [list $bit8]
place_near [cell_of [pin_net $bit9 D]] [list $bit9]

# Overflow flag
# The flop is clocked from the shortest free leaf of the ungated core_clk
# tree in the odd band, and goes on the scan chain just ahead of a flop of
# that leaf, so that the shift path between them has no skew.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match "u_accumulator.g_bank?1?.*" [string map {\\ {}} [$inst getName]]]} {
    set odd_top [[$inst getBBox] yMin]
  }
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match "u_accumulator.g_bank?3?.*" [string map {\\ {}} [$inst getName]]]} {
    set odd_bottom [[$inst getBBox] yMax]
  }
}
set reference [register u_accumulator.add_valid]
set reference_clock [pin_net $reference CLK]
proc clock_path {net} {
  set gates 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gates]
    }
    set source [driver $net]
    if {$source eq ""} {
      return [list "" $gates]
    }
    set inst [$source getInst]
    if {[$inst findITerm GATE] ne "NULL"} {
      incr gates
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return [list "" $gates]
    }
    set net [$input getNet]
  }
  return [list "" $gates]
}
set reference_path [clock_path $reference_clock]

lassign [center [register u_accumulator.odd_write_data\[23\]]] target_x target_y
set leaf ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set source [driver $net]
  if {$source eq "" || ![is_buffer [$source getInst]] || [loads $net] >= $fanout_limit} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      lappend sinks [$iterm getInst]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  lassign [center [$source getInst]] x y
  if {$y < $odd_bottom || $y > $odd_top || [clock_path $net] ne $reference_path} {
    continue
  }
  set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$leaf eq "" || $cost < $leaf_cost} {
    set leaf $net
    set leaf_cost $cost
    set leaf_sinks $sinks
  }
}
if {$leaf eq ""} {
  utl::error FLW 974 "eco.tcl: no free core_clk leaf in the odd accumulator band"
}

# Chain neighbour on that leaf, not a synchroniser stage
set next ""
foreach sink $leaf_sinks {
  set scan_net [[$sink findITerm SCD] getNet]
  if {$scan_net eq "NULL" || [string match u_*sync* [$sink getName]]} {
    continue
  }
  set next $sink
  break
}
if {$next eq ""} {
  utl::error FLW 975 "eco.tcl: no chained flop on [$leaf getName]"
}
lassign [center $next] fx fy

set flag [new_cell sg13g2_sdfrbpq_1 "u_accumulator.overflow\$_DFF_PN0_"]
set flag_net [new_net u_accumulator.overflow]
join_pin $flag Q $flag_net
join_pin $flag CLK $leaf
join_signal $flag RESET_B [pin_net $reference RESET_B] $fx $fy
join_signal $flag SCE [pin_net $next SCE] $fx $fy
join_pin $flag SCD [pin_net $next SCD]
join_pin $next SCD $flag_net
place_at $flag $fx $fy

# Flag set from the four selects
# The selects arrive with the adders' sign bits, late in the cycle. Each
# band's two are combined by a nor in that band, the even band's result goes
# to the flop through a buf_8, and one nand3 with the held flag makes the next
# value: set when any sum overflows, else kept unless cleared.
set even_quiet [gate sg13g2_nor2_1 eco_even_quiet [list A [dict get $selects even i] B [dict get $selects even q]]]
set even_sent [gate sg13g2_buf_8 eco_even_quiet_sent [list A $even_quiet]]
set even_cells [list [cell_of [dict get $selects even i]] [cell_of [dict get $selects even q]]]
place_near [cell_of $even_quiet] $even_cells
place_near [cell_of $even_sent] $even_cells

set flag_open [gate sg13g2_nand2_1 eco_overflow_open [list A $flag_net B $keep]]
set odd_quiet [gate sg13g2_nor2_1 eco_odd_quiet [list A [dict get $selects odd i] B [dict get $selects odd q]]]
set update [gate sg13g2_nand3_1 eco_overflow_next [list A $even_sent B $odd_quiet C $flag_open]]
join_pin $flag D $update
foreach net [list $flag_open $odd_quiet $update] {
  place_at [cell_of $net] $fx $fy
}

# Read of register 0x0005 into bit 0
set overflow_read [gate sg13g2_and3_1 eco_overflow_read [list A $register5 B $read_enable C $flag_net]]
join_pin $response D [gate sg13g2_or2_1 eco_response_bit_0 [list A [pin_net $response D] B $overflow_read]]
foreach net [concat $zero_groups [list $high_zero $register5 $read_enable $keep $id_low $id_read $overflow_read [pin_net $response D]]] {
  place_at [cell_of $net] $rx $ry
}

# Supplies of the new cells
global_connect
set new_count [llength $::added]
utl::info FLW 976 "$new_count cells added, flag on [$leaf getName] ahead of [$next getName]"

# Placement of the new cells
# Fill cells come out so that the new cells find room, and every other cell
# is locked so that the legaliser moves only the new ones. Fill goes back in
# once routing is done.
proc place_unlocked {keep_names} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

remove_fillers
set new_names [dict create]
foreach inst $::added {
  dict set new_names [$inst getName] 1
}
place_unlocked $new_names

# Parasitics for the repair
# New nets get placement estimates, and every net of the base gets its
# extraction back on top of them. A base net that gained a load keeps its old
# wires, which misses only the short branch to the new pin, and the D nets
# that lost their flop still list it (STA-1651, silenced).
estimate_parasitics -placement
suppress_message STA 1651
file copy -force $::env(ECO_START_SPEF) $::env(RESULTS_DIR)/eco_base.spef
read_corner_spef $::env(RESULTS_DIR)/eco_base.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Timing repair held to the change
# Repair may size and buffer only the new cells and the logic in the fan-in
# cones of the changed endpoints (the write data D pins, response_rdata bits
# 0, 8 and 9, and the flag). Every other cell and net is don't-touch, except
# the cells that load a cone net and the flops, which stay touchable because
# repair stops with ODB-0372 where a move rewires a don't-touch pin or net.
# Flops keep their size, since every flop master is don't-use here.
set endpoints [list [$flag findITerm D] [$response findITerm D] [$bit8 findITerm D] [$bit9 findITerm D]]
foreach lane {even odd} {
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend endpoints [[register u_accumulator.${lane}_write_data\[$bit\]] findITerm D]
  }
}
set cone [dict create]
set queue {}
foreach iterm $endpoints {
  lappend queue [$iterm getNet]
}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set source [driver $net]
  if {$source eq ""} {
    continue
  }
  set inst [$source getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  dict set cone [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
foreach inst $::added {
  dict set cone [$inst getName] 1
}

set cone_nets [dict create]
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[dict exists $cone [[$iterm getInst] getName]]} {
      dict set cone_nets [$net getName] 1
      break
    }
  }
}
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cone $name] || [[$inst getMaster] isSequential]} {
    dict set free $name 1
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $cone_nets [[$iterm getNet] getName]]} {
      dict set free $name 1
      break
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]]} {
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || ![dict exists $cone_nets [$net getName]]} {
    lappend held $net
  }
}
utl::info FLW 978 "repair on [dict size $cone] cells and [dict size $cone_nets] nets of the change"

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {*/sg13g2_sdf* */sg13g2_df* */sg13g2_dl* */sg13g2_slgcp* */sg13g2_lgcp*}]
set held_here {}
foreach object $held {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held_here $object
  }
}

# Every other endpoint is taken out of this session's timing, so that repair
# works only on paths of the change and never on a held net. The exception
# lives in this session alone, since the stage writes the base's SDC.
set changed [dict create]
foreach iterm $endpoints {
  dict set changed [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
}
set others {}
set kept 0
foreach pin [concat [get_pins -of_objects [all_registers] -filter "direction == input"] [all_outputs]] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[dict exists $changed $name]} {
    incr kept
  } elseif {![string match *CLK $name]} {
    lappend others $pin
  }
}
if {$kept != [dict size $changed]} {
  utl::error FLW 982 "eco.tcl: $kept of [dict size $changed] changed endpoints found in the timing"
}
set_false_path -to $others
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup repair only sizes cells and swaps pins. Its buffering moves rate new
# nets on placement estimates, and on the route-1 trial they built chains of
# more than 30 buf_1 in series that cost 2 ns once routed.
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal -sequence "sizeup,swap"
repair_timing -hold -hold_margin 0 -skip_buffer_removal -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
unset_path_exceptions -to $others

foreach object $held_here {
  $object setDoNotTouch 0
}

# Resized cells stay where they are
# Every base cell keeps its place, so a resized cell that no longer fits
# between its neighbours goes back to its old master.
set rows [dict create]
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized_cells $inst
  }
}
set core [$block getCoreArea]
set reverted 0
foreach inst $resized_cells {
  set box [$inst getBBox]
  set fits [expr {[$box xMax] <= [$core xMax]}]
  foreach other [dict get $rows [$box yMin]] {
    lassign $other xmin xmax name
    if {$name ne [$inst getName] && $xmin < [$box xMax] && $xmax > [$box xMin]} {
      set fits 0
      break
    }
  }
  if {!$fits} {
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before [$inst getName]] 0]]
    incr reverted
  }
}

# Placement of the repair's buffers, every base cell locked
set unlocked [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set unlocked [$inst getName] 1
  }
}
place_unlocked $unlocked
global_connect
set resized [expr {[llength $resized_cells] - $reverted}]
utl::info FLW 979 "[expr {[dict size $unlocked] - $new_count}] cells added by repair, $resized resized, $reverted resizes undone for lack of room"

# Nets to route again
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    incr moved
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
utl::info FLW 980 "$moved base cells moved, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# Antennas
# Rerouted nets can break the ratio again, so repair and route up to three
# times.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 981 "eco.tcl: unrouted nets after the change"
}

# Fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_final.sdc
