# Scan flops in place of plain ones, before the grid exists
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Every flop is a scan flop
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && [$master isSequential] && [$master findMTerm SCD] eq "NULL" && ![string match *lgcp* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  utl::error FLW 920 "scan_replace left [llength $plain] plain flops, first [lindex $plain 0]"
}
