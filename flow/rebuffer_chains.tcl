# Rebuffer chains that setup repair strings on side paths

# Setup repair can string dozens of single-fanout rebuffers within a few
# microns on one path and then stop on it. Every rebuffer that is fed by
# another rebuffer alone is removed, and the count returned.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
  utl::info FLW 940 "[llength $chained] chained rebuffers removed"

  # An empty list would make remove_buffers strip every buffer, the clock tree too
  if {[llength $chained]} {
    remove_buffers {*}[get_cells $chained]
  }
  return [llength $chained]
}
