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
set terms [dict create]
proc net_terms {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $names]
}
foreach net [$block getNets] {
  dict set terms [$net getName] [net_terms $net]
}

# The base's extraction, for the clock latencies that choose the flag's leaf
file copy -force $::env(ECO_START_SPEF) $::env(RESULTS_DIR)/eco_base.spef
read_corner_spef $::env(RESULTS_DIR)/eco_base.spef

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

# A net traced back through buffers and hold delay cells
proc unbuffered {net} {
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      return $net
    }
    set inst [$source getInst]
    if {![is_buffer $inst] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [pin_net $inst A]
  }
}

# The sum's sign at a sign register
# The base maps each write register's hold as D = nand2(gated, hold), with
# hold = nand2(x, Q) on the register's own output (through buffers or hold
# delay cells) and gated = nand3(a, b, add_valid): while add_valid is high,
# x is low and D is a & b, the sum. The answer is the nand3 and its nets a
# and b. The script stops where a sign register is not mapped so, and the
# ECO revision's equivalence check proves the result.
proc sum_sign {sign_register} {
  set output [pin_net $sign_register Q]
  set base_driver [cell_of [pin_net $sign_register D]]
  set name [$base_driver getName]
  if {![string match sg13g2_nand2_* [[$base_driver getMaster] getName]]} {
    utl::error FLW 994 "eco.tcl: $name drives a sign register's D and is no nand2"
  }
  set gated {}
  foreach pin {A B} {
    set input [pin_net $base_driver $pin]
    set source [driver $input]
    if {$source eq ""} {
      utl::error FLW 994 "eco.tcl: $name/$pin has no driver"
    }
    set holds 0
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [unbuffered [$iterm getNet]] eq $output} {
        set holds 1
      }
    }
    if {!$holds} {
      lappend gated $input
    }
  }
  if {[llength $gated] != 1} {
    utl::error FLW 994 "eco.tcl: $name has [llength $gated] inputs that do not read the register's Q, not one"
  }
  set gate [cell_of [lindex $gated 0]]
  if {![string match sg13g2_nand3_* [[$gate getMaster] getName]]} {
    utl::error FLW 994 "eco.tcl: [$gate getName] gates a sign register's sum and is no nand3"
  }
  set valid [pin_net [register u_accumulator.add_valid] Q]
  set sum_inputs {}
  foreach pin {A B C} {
    set input [pin_net $gate $pin]
    if {[unbuffered $input] ne $valid} {
      lappend sum_inputs $input
    }
  }
  if {[llength $sum_inputs] != 2} {
    utl::error FLW 994 "eco.tcl: [$gate getName] has [llength $sum_inputs] inputs besides add_valid, not two"
  }
  utl::info FLW 995 "[$sign_register getName]: sum sign from [$gate getName], the AND of [[lindex $sum_inputs 0] getName] and [[lindex $sum_inputs 1] getName]"
  return [list $gate {*}$sum_inputs]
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

  # The sum's sign, the latest signal of the sum, two stages ahead of the
  # wrapped sign
  lassign [sum_sign $sign_register] sign_gate sign_a sign_b

  # Bits 0 to 22 in three clusters along the band
  # The bits of one sum lie up to 420 um apart along the band (odd Q on
  # route-4m), so each cluster of about eight bits, taken in order of x, gets
  # its own inverted sign and its own copies of the cases, placed at its
  # centre.
  set bits {}
  for {set bit 0} {$bit < 23} {incr bit} {
    set target [register u_accumulator.${lane}_write_data\[[expr {$low + $bit}]\]]
    lappend bits [list $bit [lindex [center $target] 0] $target]
  }
  set bits [lsort -integer -index 1 $bits]
  set clusters [list [lrange $bits 0 7] [lrange $bits 8 15] [lrange $bits 16 22]]

  # Overflow cases
  set valid [dict get $band_controls $lane valid]
  set both_clear [gate sg13g2_nor2_1 ${prefix}_both_clear [list A $sample_sign B $base_sign]]
  set positive [gate sg13g2_and2_1 ${prefix}_positive [list A $valid B $both_clear]]
  set negatives {}
  set not_positives {}
  foreach copy {0 1 2} {
    lappend negatives [gate sg13g2_and3_1 ${prefix}_negative_$copy [list A $valid B $sample_sign C $base_sign]]
    lappend not_positives [gate sg13g2_inv_1 ${prefix}_not_positive_$copy [list A $positive]]
  }
  set not_negative [gate sg13g2_inv_1 ${prefix}_not_negative [list A [lindex $negatives 1]]]

  # The base gates the sum's sign with add_valid in a nand3_1, weak for a
  # long wire: driving a buf_16 beside it took 0.38 ns with a 0.40 ns edge on
  # a trial on route-6's base, and an inv_4 0.29 ns. So a nand2_2 beside it
  # gives the inverted sign from the same two nets; positive and negative
  # hold add_valid, so the terms need no gating of their own. An inverter
  # takes the sign along the band to an inverter for each cluster, whose
  # output, the inverted sign again, drives the cluster's terms (at most
  # eight inputs a net). The wrapped sign drives an inverter and an a22oi for
  # the sign bit and the flag. On eco-route6 the terms took the wrapped sign
  # through its base driver, a buf_8 and an inverter for each cluster, about
  # 0.8 ns from the sum's sign to the D pins against 0.79 to 1.30 ns of base
  # slack at the sign bits.
  set sign_inverse [gate sg13g2_nand2_2 ${prefix}_sign_inverse [list A $sign_a B $sign_b]]
  set sign_sent [gate sg13g2_inv_4 ${prefix}_sign_sent [list A $sign_inverse]]
  set flag_inverse [gate sg13g2_inv_1 ${prefix}_flag_inverse [list A $wrapped_sign]]
  # The sum's overflow, inverted: ~(positive & sign | negative & ~sign)
  set quiet [gate sg13g2_a22oi_1 ${prefix}_quiet [list A1 $positive A2 $wrapped_sign B1 [lindex $negatives 0] B2 $flag_inverse]]
  foreach net [list $read_sign_net $base_sign $sample_sign $both_clear $positive $not_negative $flag_inverse $quiet] {
    place_at [cell_of $net] $x $y
  }
  place_near [cell_of $sign_inverse] [list $sign_gate]
  place_near [cell_of $sign_sent] [list $sign_gate]
  # The inverted overflow of this sum feeds only its flag
  dict set selects $lane $half $quiet

  # Set and keep terms for each two bits
  # A positive overflow (both operands positive, wrapped sign set) sets bits
  # 0 to 22, and a negative one (both negative, wrapped sign clear) clears
  # them, so each bit is wrapped & keep | set with set = positive & sign and
  # keep = ~negative | sign. Both terms come from the cluster's inverted sign
  # in one inverting gate, set = ~(~positive | ~sign) and
  # keep = ~(negative & ~sign). Terms of four bits drove 0.04 pF
  # with a 0.36 ns edge on a trial on route-4m, so each term drives two bits,
  # neighbours in x.
  set group_of [dict create]
  set group_sets {}
  set group_keeps {}
  set group 0
  foreach cluster $clusters copy {0 1 2} {
    set targets {}
    foreach entry $cluster {
      lappend targets [lindex $entry 2]
    }
    lassign [centroid $targets] cx cy
    set inverse [gate sg13g2_inv_4 ${prefix}_sign_inverse_$copy [list A $sign_sent]]
    place_at [cell_of $inverse] $cx $cy
    place_at [cell_of [lindex $negatives $copy]] $cx $cy
    place_at [cell_of [lindex $not_positives $copy]] $cx $cy
    for {set first 0} {$first < [llength $cluster]} {incr first 2} {
      set pair [lrange $cluster $first [expr {$first + 1}]]
      set pair_targets {}
      foreach entry $pair {
        lappend pair_targets [lindex $entry 2]
        dict set group_of [lindex $entry 0] $group
      }
      lassign [centroid $pair_targets] gx gy
      set group_set [gate sg13g2_nor2_2 ${prefix}_set_$group [list A [lindex $not_positives $copy] B $inverse]]
      set group_keep [gate sg13g2_nand2_2 ${prefix}_keep_$group [list A [lindex $negatives $copy] B $inverse]]
      place_at [cell_of $group_set] $gx $gy
      place_at [cell_of $group_keep] $gx $gy
      lappend group_sets $group_set
      lappend group_keeps $group_keep
      incr group
    }
  }

  # Write data gates ahead of the D pins
  # The sign bit is cleared by a positive overflow and set by a negative one,
  # which is sign & ~positive | negative, since a sum that cannot overflow
  # keeps its wrapped sign: ~((~sign | positive) & ~negative), one o21ai on
  # the flag's inverted sign.
  for {set bit 0} {$bit < 24} {incr bit} {
    set target [register u_accumulator.${lane}_write_data\[[expr {$low + $bit}]\]]
    set wrapped [pin_net $target D]
    if {$bit == 23} {
      set output [gate sg13g2_o21ai_1 ${prefix}_bit_$bit [list A1 $flag_inverse A2 $positive B1 $not_negative]]
    } else {
      set k [dict get $group_of $bit]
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
# The flag is one flop for each sum (overflow_even_i, overflow_even_q,
# overflow_odd_i and overflow_odd_q), read as their OR. Each lies beside its
# sum's sign register in its lane's band, between the two banks of that lane,
# on a free leaf of the ungated core_clk tree, and goes on the scan chain just
# ahead of a flop of that leaf. On eco-route4 a single flop in the odd band
# took the even band's term over 628 um and two more gates, and missed by
# 0.587 ns; one flop for each lane missed by 0.25 ns on the trial on route-4m,
# with 0.3 ns in the nand3 and the a22oi's wires between the two sums.
set band_banks {even {0 2} odd {1 3}}
set band_limits [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  dict for {lane banks} $band_banks {
    lassign $banks above below
    if {[string match "u_accumulator.g_bank?$above?.*" $name]} {
      dict set band_limits $lane top [[$inst getBBox] yMin]
    }
    if {[string match "u_accumulator.g_bank?$below?.*" $name]} {
      dict set band_limits $lane bottom [[$inst getBBox] yMax]
    }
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

# Of the free leaves of the band within 40 um of the nearest one to the sum's
# sign register, the flag takes the latest one: its setup path starts at the
# adders' sign bits, whose registers lie on the band's ordinary leaves, so
# each picosecond of later clock at the flag is a picosecond of setup. Hold
# repair covers its scan input.
proc flag_leaf {lane sign_register} {
  global block band_limits fanout_limit reference_path
  set bottom [dict get $band_limits $lane bottom]
  set top [dict get $band_limits $lane top]
  lassign [center $sign_register] target_x target_y
  if {$target_y < $bottom || $target_y > $top} {
    utl::error FLW 988 "eco.tcl: [$sign_register getName] lies outside the $lane band"
  }
  set leaves {}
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
    if {$y < $bottom || $y > $top || [clock_path $net] ne $reference_path} {
      continue
    }
    # A leaf whose only chained sinks are synchroniser stages cannot take the flag
    set chained {}
    foreach sink $sinks {
      if {[[$sink findITerm SCD] getNet] ne "NULL" && ![string match u_*sync* [$sink getName]]} {
        lappend chained $sink
      }
    }
    if {![llength $chained]} {
      continue
    }
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    set latency [get_property [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] arrival_max_rise]
    lappend leaves [list $net $distance $latency [lindex $chained 0]]
  }
  if {![llength $leaves]} {
    utl::error FLW 974 "eco.tcl: no free core_clk leaf in the $lane accumulator band"
  }
  set leaves [lsort -real -index 1 $leaves]
  set nearest [lindex $leaves 0]
  set reach [expr {[lindex $nearest 1] + 40 * [$block getDbUnitsPerMicron]}]
  set chosen $nearest
  foreach candidate $leaves {
    if {[lindex $candidate 1] <= $reach && [lindex $candidate 2] > [lindex $chosen 2]} {
      set chosen $candidate
    }
  }
  lassign $chosen leaf distance latency next
  utl::info FLW 985 "[$sign_register getName]: [llength $leaves] free leaves in the $lane band; [$leaf getName] at [expr {$distance / [$block getDbUnitsPerMicron]}] um with [format %.3f $latency] ns of clock, the nearest [[lindex $nearest 0] getName] with [format %.3f [lindex $nearest 2]] ns"
  return [list $leaf $next]
}

# Each sum's flag: set when the sum overflows, else kept unless cleared, one
# nand2 of the sum's inverted overflow and the held flag's
set flags [dict create]
set flag_nets {}
foreach {lane half} {even i even q odd i odd q} {
  set sign_register [register u_accumulator.${lane}_write_data\[[expr {$half eq "i" ? 23 : 47}]\]]
  lassign [flag_leaf $lane $sign_register] leaf next
  lassign [center $sign_register] fx fy
  set name u_accumulator.overflow_${lane}_${half}
  set flag [new_cell sg13g2_sdfrbpq_1 "${name}\$_DFF_PN0_"]
  set flag_net [new_net $name]
  join_pin $flag Q $flag_net
  join_pin $flag CLK $leaf
  lassign [center $next] nx ny
  join_signal $flag RESET_B [pin_net $reference RESET_B] $fx $fy
  join_signal $flag SCE [pin_net $next SCE] $nx $ny
  join_pin $flag SCD [pin_net $next SCD]
  join_pin $next SCD $flag_net
  place_at $flag $fx $fy
  utl::info FLW 976 "flag $name on [$leaf getName] ahead of [$next getName]"

  set flag_open [gate sg13g2_nand2_1 eco_overflow_${lane}_${half}_open [list A $flag_net B $keep]]
  set update [gate sg13g2_nand2_2 eco_overflow_${lane}_${half}_next [list A [dict get $selects $lane $half] B $flag_open]]
  join_pin $flag D $update
  place_at [cell_of $flag_open] $fx $fy
  place_at [cell_of $update] $fx $fy
  dict set flags ${lane}_${half} $flag
  lappend flag_nets $flag_net
}
lassign $flag_nets flag_a flag_b flag_c flag_d
set flag_net [gate sg13g2_or4_1 eco_overflow [list A $flag_a B $flag_b C $flag_c D $flag_d]]

# Read of register 0x0005 into bit 0
set overflow_read [gate sg13g2_and3_1 eco_overflow_read [list A $register5 B $read_enable C $flag_net]]
join_pin $response D [gate sg13g2_or2_1 eco_response_bit_0 [list A [pin_net $response D] B $overflow_read]]
foreach net [concat $zero_groups [list $high_zero $register5 $read_enable $keep $id_low $id_read $flag_net $overflow_read [pin_net $response D]]] {
  place_at [cell_of $net] $rx $ry
}

# Supplies of the new cells
global_connect
set new_count [llength $::added]
utl::info FLW 989 "$new_count cells added"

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
# New nets and every base net whose pins changed get placement estimates, and
# every other net of the base gets its extraction back on top of them. On
# eco-route4 the changed nets kept their old wires, without the new loads'
# branches, and this session read the flag 0.32 ns better than sign-off.
estimate_parasitics -placement
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $terms $name] && [dict get $terms $name] ne [net_terms $net]} {
    lappend changed_nets [string map {\\ {}} $name]
  }
}
set list_file [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
puts $list_file [join $changed_nets "\n"]
close $list_file
exec awk -f [file join [file dirname [file normalize [info script]]] spef_drop.awk] \
  $::env(RESULTS_DIR)/eco_changed_nets.txt $::env(ECO_START_SPEF) > $::env(RESULTS_DIR)/eco_kept.spef
# A changed net without a section in the base's extraction (a net with no
# wire) is listed by the filter, and every other one must have left it.
set kept_nets [exec grep -c {^\*D_NET} $::env(RESULTS_DIR)/eco_kept.spef]
set base_nets [exec grep -c {^\*D_NET} $::env(ECO_START_SPEF)]
set absent [exec awk -f [file join [file dirname [file normalize [info script]]] spef_drop.awk] -v absent=1 \
  $::env(RESULTS_DIR)/eco_changed_nets.txt $::env(ECO_START_SPEF)]
if {$base_nets - $kept_nets + [llength $absent] != [llength $changed_nets]} {
  utl::error FLW 986 "eco.tcl: [expr {$base_nets - $kept_nets}] nets left the extraction and [llength $absent] had none, for [llength $changed_nets] changed nets"
}
utl::info FLW 987 "[llength $changed_nets] changed base nets on placement estimates ([llength $absent] without extraction: $absent), $kept_nets on the base's extraction"
read_corner_spef $::env(RESULTS_DIR)/eco_kept.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Timing repair held to the change
# Repair may size and buffer only the new cells and the logic in the fan-in
# cones of the changed endpoints (the write data D pins, response_rdata bits
# 0, 8 and 9, and the flag). Every other cell and net is don't-touch, except
# the cells that load a cone net and the flops, which stay touchable because
# repair stops with ODB-0372 where a move rewires a don't-touch pin or net.
# Flops keep their size, since every flop master is don't-use here.
set endpoints [list [$response findITerm D] [$bit8 findITerm D] [$bit9 findITerm D]]
foreach flag [dict values $flags] {
  lappend endpoints [$flag findITerm D]
}
foreach lane {even odd} {
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend endpoints [[register u_accumulator.${lane}_write_data\[$bit\]] findITerm D]
  }
}
# Cells and nets that a repair may change: the fan-in cones of the given
# endpoints and the new cells, with every other endpoint taken out of the
# timing (::others) and every other cell and net held (::held)
proc hold_to {endpoints} {
  set block [ord::get_db_block]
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
  foreach inst [$block getInsts] {
    if {![dict exists $::before [$inst getName]]} {
      dict set cone [$inst getName] 1
    }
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
  set ::held {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]]} {
      lappend ::held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || ![dict exists $cone_nets [$net getName]]} {
      lappend ::held $net
    }
  }
  utl::info FLW 978 "repair on [dict size $cone] cells and [dict size $cone_nets] nets for [llength $endpoints] endpoints"


  # Every other endpoint is taken out of this session's timing, so that repair
  # works only on paths of the change and never on a held net. The exception
  # lives in this session alone, since the stage writes the base's SDC.
  set changed [dict create]
  foreach iterm $endpoints {
    dict set changed [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
  }
  set ::others {}
  set kept 0
  foreach pin [concat [get_pins -of_objects [all_registers] -filter "direction == input"] [all_outputs]] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[dict exists $changed $name]} {
      incr kept
    } elseif {![string match *CLK $name]} {
      lappend ::others $pin
    }
  }
  if {$kept != [dict size $changed]} {
    utl::error FLW 982 "eco.tcl: $kept of [dict size $changed] changed endpoints found in the timing"
  }
}
hold_to $endpoints
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {*/sg13g2_sdf* */sg13g2_df* */sg13g2_dl* */sg13g2_slgcp* */sg13g2_lgcp*}]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Held objects and exceptions, set for each repair and taken off after it
proc hold_change {} {
  set held_here {}
  foreach object [concat $::held $::no_room] {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held_here $object
    }
  }
  set_false_path -to $::others
  return $held_here
}
proc release_change {held_here} {
  unset_path_exceptions -to $::others
  foreach object $held_here {
    $object setDoNotTouch 0
  }
}

# Setup repair only sizes cells and swaps pins (::repair_sequence). Its
# buffering moves rate new nets on placement estimates, and on the route-1 trial they built chains of
# more than 30 buf_1 in series that cost 2 ns once routed.
set ::repair_sequence "sizeup,swap"
proc repair_change {margin} {
  set held_here [hold_change]
  set failed [catch {
    repair_design_helper
    repair_timing_helper -setup -skip_buffer_removal -sequence $::repair_sequence -setup_margin $margin
    repair_timing -hold -hold_margin 0 -skip_buffer_removal -verbose
  } message]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  release_change $held_here
  if {$failed} {
    error $message
  }
}

# Cells as they stand: master and location by name, and pins by net
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}
proc all_terms {} {
  set all [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set all [$net getName] [net_terms $net]
  }
  return $all
}

# Resized cells stay where they are
# Every base cell keeps its place, so a resized base cell that no longer fits
# between its neighbours goes back to its master in the reference. Returns
# the number of base cells resized against the reference and of those undone.
proc keep_in_place {reference} {
  global before
  set block [ord::get_db_block]
  set rows [dict create]
  set resized_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $reference $name] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
    if {[dict exists $before $name] && [lindex [dict get $reference $name] 0] ne [[$inst getMaster] getName]} {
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
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $reference [$inst getName]] 0]]
      lappend ::no_room $inst
      incr reverted
    }
  }
  return [list [llength $resized_cells] $reverted]
}

# Repair, with the resizes that found no room undone
# An undone resize stays held in every later repair (::no_room), so that
# the repair on the next extraction looks for other cells. A second round on
# the same estimates was tried from route-10 to route-12 and stopped at its
# first command every time (RSZ-0074: after swapMaster undid a resize, the
# resizer found the global route of a changed net reaching one of its two
# pins), so there is one round. Returns the base cells resized against the
# reference and the resizes undone.
set ::no_room {}
proc repair_in_place {margin reference} {
  repair_change $margin
  lassign [keep_in_place $reference] resized reverted
  utl::info FLW 996 "repair: [expr {$resized - $reverted}] base cells resized, $reverted undone for lack of room"
  report_worst_slack -max -digits 3
  return [list [expr {$resized - $reverted}] $reverted]
}

# Placement of the new cells and the repair's, every base cell locked
proc place_new {} {
  set unlocked [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::before [$inst getName]]} {
      dict set unlocked [$inst getName] 1
    }
  }
  place_unlocked $unlocked
  global_connect
}

# Routing of every net whose cells changed against the reference or whose
# pins changed (a pin swap keeps the count), then antennas
# Rerouted nets can break the antenna ratio again, so repair and route up to
# three times. Returns the number of nets routed again.
proc route_touched {reference reference_terms} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name] && [dict get $reference $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
    if {![dict exists $reference_terms [$net getName]] || [dict get $reference_terms [$net getName]] ne [net_terms $net]} {
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # On route-11's ECO the global reroute after the second repair on an
  # extraction stopped with GRT-0116 (congestion) and wrote no report, after
  # 99 resizes in the accumulator bands; the detailed router takes such
  # overflow, and the router's and sign-off's DRC judge the result
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  detailed_route {*}$route_arguments
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_arguments
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 981 "eco.tcl: unrouted nets after the change"
  }
  return [dict size $touched]
}

# First repair, on placement estimates for the changed nets
lassign [repair_in_place 0 $before] resized reverted
report_checks -path_delay max -through [get_pins eco_*_bit_*_cell/*] -fields {fanout cap slew} -digits 3
place_new
# Register inputs whose setup slack is below a margin
proc violating_endpoints {margin} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    set full [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]]
    set slash [string last / $full]
    set cell [string range $full 0 [expr {$slash - 1}]]
    if {$slash < 0 || ![dict exists $names $cell]} {
      continue
    }
    set iterm [[dict get $names $cell] findITerm [string range $full [expr {$slash + 1}] end]]
    if {$iterm ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

# Cells that a reference does not hold (fill cells came out before the first)
# Antenna diodes from the reroutes are left out, as in the frozen check and
# the netlist, so that the count is the one held against the limit of 400.
proc count_new {reference} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $reference [$inst getName]] && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}
set added_by_repair [expr {[count_new $before] - $new_count}]
utl::info FLW 979 "$added_by_repair cells added by repair, $resized base cells resized, $reverted resizes undone for lack of room"
set rerouted [route_touched $before $terms]
utl::info FLW 980 "$rerouted nets routed again"

# Repairs on the routed change's own extraction, until it meets setup
# The first repair reads new wires from placement, and on the trials on
# route-4m this session's timing then read 0.2 ns better than the flow's
# final report. Each later repair reads the extraction that sign-off reads,
# sizes and swaps within the same hold, and routes the nets it touched; the
# routed change is then extracted again and the next repair starts from it.
# While it repairs, the resizer times every net that a move touches on its
# own estimate rather than on the extraction: on eco-route10 the one repair
# on the extraction read +0.073 ns after its moves, and the routed change
# read -0.073 ns on the flow's final extraction and at sign-off alike (the
# clamp, add_index[0] to even_write_data[38]), with the same wires within
# 8 ps. So the repair aims 0.15 ns above zero, and the routed result, not
# the repair's own figure, decides whether another round runs.
# The flow's extraction of the routed change read what sign-off read on
# eco-route10 (-0.073 ns both), so the repairs stop once it meets setup
set ::extracted_target 0.0
# Each extraction runs in a session of its own (flow/extract.tcl) on a copy
# of the database written for it, since extract_parasitics drops the
# router's patches from the database in memory: on route-11's first
# eco-route11 database, written after an extraction in this session,
# sign-off's routing check found no patch (8,068 Metal2 min-area misses).
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/eco_routed.sdc
set ::extract_script [file join [file dirname [file normalize [info script]]] .. flow extract.tcl]
proc extracted_slack {round} {
  set stage eco_routed_$round
  write_db $::env(RESULTS_DIR)/$stage.odb
  set log $::env(LOG_DIR)/${stage}_extract.log
  exec env EXTRACT_STAGE=$stage EXTRACT_SDC=eco_routed.sdc $::env(OPENROAD_EXE) -exit -no_init \
    -threads $::env(NUM_CORES) $::extract_script > $log 2>@1
  if {[catch {exec grep -q "FLW-0970" $log}]} {
    utl::error FLW 983 "eco.tcl: extraction of $stage did not finish (see $log)"
  }
  file delete $::env(RESULTS_DIR)/$stage.odb
  read_corner_spef $::env(RESULTS_DIR)/$stage.spef
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  utl::info FLW 999 "routed change, extraction $round: worst setup slack [format %.3f $worst] ns at slow"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3
  return $worst
}
set ::extracted_margin 0.15
# On the trial on route-10's base, sizing up and swapping pins took the
# routed change from -0.123 to -0.059, -0.017 and -0.009 ns on three
# extractions, the third repair finding no move. These repairs also size
# down the loads of a critical net that are not on it, since the cells on
# it had no larger size left that helped or had no room. Loads outside the
# change are timed as false paths while it repairs, so an endpoint that a
# smaller load slows beyond 0.05 ns of zero joins the next repair, and the
# last extraction decides.
set ::repair_sequence "sizeup,sizedown,swap"
set ::extracted_repairs 4
for {set round 1} {$round <= $::extracted_repairs} {incr round} {
  set worst [extracted_slack $round]
  if {$worst >= $::extracted_target} {
    break
  }
  global_route -start_incremental
  # The resizer estimates the nets that its moves touch from placement, and
  # every net starts from this extraction. With the global routes as its
  # source it stopped on the trial on route-10's base (RSZ-0074, a net of
  # the change whose global route reached one of its two pins, after the
  # first reroute), at the start of the repair on the second extraction.
  estimate_parasitics -placement
  read_corner_spef $::env(RESULTS_DIR)/eco_routed_$round.spef
  set routed [snapshot]
  set routed_terms [all_terms]
  # Endpoints outside the change that it slowed (new loads on the base's
  # control trees: the tap on add_valid took a bank address register 0.06 ns
  # below zero on a trial on route-4m) join the repair, each with its cone
  set extra [violating_endpoints 0.05]
  utl::info FLW 993 "repair on extraction $round: [llength $extra] endpoints within 0.05 ns of zero or below, before the repair"
  hold_to [concat $endpoints $extra]
  # A repair that stops in the resizer ends the repairs; the change as it
  # stands is then routed and extracted once more, and sign-off decides
  if {[catch {repair_in_place $::extracted_margin $routed} result]} {
    utl::warn FLW 984 "repair on extraction $round stopped ($result); no further repair"
    set round $::extracted_repairs
    lassign [keep_in_place $routed] resized reverted
    set resized [expr {$resized - $reverted}]
  } else {
    lassign $result resized reverted
  }
  place_new
  set count [count_new $routed]
  utl::info FLW 990 "repair on extraction $round: $count cells added, $resized base cells resized, $reverted resizes undone for lack of room"
  set rerouted [route_touched $routed $routed_terms]
  utl::info FLW 991 "repair on extraction $round: $rerouted nets routed again"
}
if {$round > $::extracted_repairs} {
  set worst [extracted_slack final]
}
if {$worst < $::extracted_target} {
  utl::warn FLW 975 "routed change: worst setup slack [format %.3f $worst] ns at slow after the repairs on its extraction"
}

# Base cells moved against the base, for the record
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
utl::info FLW 992 "$moved base cells moved, [count_new $before] cells added in all"

# Fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_final.sdc
