# Pin placement: the streams on the south edge in the front end's order, every other port on the west edge

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# South edge
# One pitch of 34 Metal2 tracks spreads the 130 pins over the edge, with the
# transmit half under the stimulus row and the receive half to the east.
set south_pins [concat [bits tx_data 64] tx_valid rx_valid [bits rx_data 64]]
set south_pitch 16.32
set south_span [expr {($south_pitch * ([llength $south_pins] - 1))}]
set x [expr {$die_x0 + round(($die_x1 - $die_x0 - $south_span) / 2.0 / 0.48) * 0.48}]
foreach name $south_pins {
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_y0] \
    -pin_size {0.30 1.00} -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

# West edge
# The pins sit in the middle band, below the accumulator, whose macros cover
# the edge further north. Listed from south to north.
set west_pins [concat \
  [bits scan_in 8] [bits scan_out 8] \
  ring_rst_n ring_clk ring_in_sop ring_in_valid [bits ring_in_data 16] \
  ring_out_sop ring_out_valid [bits ring_out_data 16] \
  seq_start seq_done core_rst_n core_clk scan_en test_mode]
set west_pitch 5.04
set y 250.32
foreach name $west_pins {
  place_pin -pin_name $name -layer Metal3 -location [list $die_x0 $y] \
    -pin_size {1.00 0.30} -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}

# Every port placed
set placed [expr {[llength $south_pins] + [llength $west_pins]}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 901 "pins.tcl placed $placed pins of $ports ports"
}
