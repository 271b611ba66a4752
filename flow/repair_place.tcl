# After timing repair at placement
# Setup repair strings long chains of single-fanout rebuffers, all within a
# few microns, on some paths and then stops on them (one carried 50 and cost
# 1.2 ns). The chained ones are removed and setup is repaired again without
# buffering, which would only grow new chains.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {[llength [$net getITerms]] != 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
utl::info FLW 940 "[llength $chained] chained rebuffers removed"
if {[llength $chained]} {
  remove_buffers {*}[get_cells $chained]
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -sequence "unbuffer,sizeup,swap,clone"
  detailed_placement
  estimate_parasitics -placement
}

# Supplies of the cells that repair inserted
global_connect
