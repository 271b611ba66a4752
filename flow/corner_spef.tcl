# Parasitics by corner from a typical extraction
# Sign-off extracts with the platform's rules and scales capacitance by 1.12
# at the slow corner and by 0.88 at the fast one. The same scale goes into
# the SPEF's unit line, so each corner reads what sign-off reads.
proc read_corner_spef {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {$corner ni [sta::scenes]} {
      continue
    }
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $spef > $scaled
    if {[exec grep -c "^\\*C_UNIT $scale PF$" $scaled] != 1} {
      utl::error FLW 971 "no capacitance unit line in $spef"
    }
    read_spef -corner $corner $scaled
  }
}
