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
