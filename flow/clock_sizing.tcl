# Clock buffers sized to their loads
# The tree is built from the small buffers, so that a leaf of a few
# registers is not driven by a buf_16. A buffer whose slowest sink edge at
# the slow corner is over the target then takes the next size up, and the
# loads are estimated again, until no edge is over. The target at the slow
# corner keeps every clock pin well inside the 150 ps limit at typical. A
# buf_16 that is still over drives a long wire, and is only reported.
source [file join [file dirname [info script]] clock_nets.tcl]
set slew_target $::env(CLOCK_SLEW_TARGET)
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# On the routed database (route_repair.tcl) the extracted wires stay
for {set round 1} {$round <= 6} {incr round} {
  if {![info exists ::clock_sizing_extracted]} {
    estimate_parasitics -placement
  }
  set resized 0
  set worst 0.0
  foreach net [clock_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set size [lsearch -exact $sizes [[$driver getMaster] getName]]
    if {$size < 0} {
      continue
    }
    set slew [worst_sink_slew $net]
    if {$slew <= $slew_target} {
      continue
    }
    if {$size < [llength $sizes] - 1} {
      replace_cell [sta::find_instance [$driver getName]] [lindex $sizes [expr {$size + 1}]]
      incr resized
    } elseif {$slew > $worst} {
      set worst $slew
    }
  }
  utl::info FLW 942 "clock sizing round $round: $resized buffers sized up, worst edge behind a buf_16 [format %.3f $worst] ns"
  if {!$resized} {
    break
  }
}
if {$resized} {
  utl::error FLW 943 "clock buffers still over the $slew_target ns edge after six rounds"
}
