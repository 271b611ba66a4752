# Before clock tree synthesis
# The SRAM clock pins are taken off the clock net, and clock_build.tcl hangs
# them on the last level of its tree.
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

# core_clk tree of cloned gates and equal levels
source [file join [file dirname [info script]] clock_build.tcl]
