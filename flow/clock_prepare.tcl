# Before clock tree synthesis
# The SRAM clock pins are taken off the clock net, so that the tree builder
# balances only registers and clock gates. sram_clock.tcl hangs each SRAM
# back on the built tree at the point that clocks it early.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 950 "[$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 951 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Accumulator set gates, one per sandwich
# Each set's gate clocks registers in both accumulator bands, which the
# macro rows part. Its tree then crosses the rows, and since Metal5 is the
# only layer over a macro and it runs east to west, the router takes those
# branches round the east end (0.9 ns of hold lost at global routing). The
# gate is cloned, and the clone takes the registers of the odd sandwich.
set block [ord::get_db_block]
proc bank_bottom {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_accumulator.g_bank?${index}?.*" [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] getType] eq "BLOCK"} {
      return [[$inst getBBox] yMin]
    }
  }
  utl::error FLW 957 "no accumulator bank $index"
}
# Between the even sandwich's lower row (bank 2) and the odd one's upper row (bank 1)
set parting [bank_bottom 2]
foreach gate [$block getInsts] {
  set name [string map {\\ {}} [$gate getName]]
  if {![string match u_accumulator.g_set_gate*.u_clock_gate.u_cell $name]} {
    continue
  }
  set clock_net [[$gate findITerm GCLK] getNet]
  set odd {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      if {$y < $parting} {
        lappend odd $iterm
      }
    }
  }
  if {![llength $odd]} {
    continue
  }
  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_odd"]
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set odd_net [odb::dbNet_create $block "[$clock_net getName]_odd"]
  $odd_net setSigType CLOCK
  [$clone findITerm GCLK] connect $odd_net
  set sum_x 0
  set sum_y 0
  foreach iterm $odd {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $odd_net
  }
  $clone setLocation [expr {$sum_x / [llength $odd]}] [expr {$sum_y / [llength $odd]}]
  $clone setPlacementStatus PLACED
  utl::info FLW 958 "$name: [llength $odd] sinks of the odd sandwich on [$clone getName]"
}
