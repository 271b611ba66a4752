# Maesteg-FRM constraints for the modes func and shift, and for the flow

# Mode
# Sign-off sets SIGNOFF_MODE. The flow leaves it unset and times the functional
# clocks with scan_en and test_mode free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "maesteg_frm.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set core_period 20.0
  set ring_period 20.0
} else {
  set core_period 6.25
  set ring_period 40.0
}
# The ring/core handshake and the asynchronous resets are bounded by one
# functional core period in every mode
set crossing_bound 6.25
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode selection
if {$mode eq "func"} {
  # Functional use ties both scan controls low
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift holds both scan controls high
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  # In test mode the reset ports drive every flop directly, so both are held
  # inactive while the chains shift
  set_case_analysis 1 [get_ports core_rst_n]
  set_case_analysis 1 [get_ports ring_rst_n]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports ring_out_*]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# Port groups
set core_inputs [get_ports {rx_data[*] rx_valid seq_start}]
set core_outputs [get_ports {tx_data[*] tx_valid seq_done}]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_inputs [get_ports {scan_in[7]}]
set ring_scan_outputs [get_ports {scan_out[7]}]
set scan_controls [get_ports {scan_en test_mode}]

# Shift mode ports
# Every port gets 40% of the 50 MHz shift period each way.
if {$mode eq "shift"} {
  set_input_delay {*}$core_edge -min 0.0 [concat $core_inputs $core_scan_inputs $scan_controls]
  set_input_delay {*}$core_edge -max 8.0 [concat $core_inputs $core_scan_inputs $scan_controls]
  set_output_delay {*}$core_edge -min 0.0 [concat $core_outputs $core_scan_outputs]
  set_output_delay {*}$core_edge -max 8.0 [concat $core_outputs $core_scan_outputs]
  set_input_delay {*}$ring_edge -min 0.0 [concat $ring_inputs $ring_scan_inputs]
  set_input_delay {*}$ring_edge -max 8.0 [concat $ring_inputs $ring_scan_inputs]
  set_output_delay {*}$ring_edge -min 0.0 [concat $ring_outputs $ring_scan_outputs]
  set_output_delay {*}$ring_edge -max 8.0 [concat $ring_outputs $ring_scan_outputs]
} else {

  # Receive and transmit streams
  set_input_delay {*}$core_edge -min 0.0 [get_ports {rx_data[*] rx_valid}]
  set_input_delay {*}$core_edge -max 2.8 [get_ports {rx_data[*] rx_valid}]
  set_output_delay {*}$core_edge -min 0.0 [get_ports {tx_data[*] tx_valid}]
  set_output_delay {*}$core_edge -max 2.8 [get_ports {tx_data[*] tx_valid}]

  # Test sequencer
  set_input_delay {*}$core_edge -min 0.0 [get_ports seq_start]
  set_input_delay {*}$core_edge -max 3.5 [get_ports seq_start]
  set_output_delay {*}$core_edge -min 0.0 [get_ports seq_done]
  set_output_delay {*}$core_edge -max 3.5 [get_ports seq_done]

  # Register ring
  set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
  set_input_delay {*}$ring_edge -max 18.0 $ring_inputs
  set_output_delay {*}$ring_edge -min 0.0 $ring_outputs
  set_output_delay {*}$ring_edge -max 18.0 $ring_outputs
}

# Scan ports outside shift
# The core_clk chains get the stream budget of 2.8 ns, as the front end holds
# them like the streams; the ring_clk chain gets 40% of the ring period.
if {$mode ne "shift"} {
  set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
  set_input_delay {*}$core_edge -max 2.8 $core_scan_inputs
  set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
  set_output_delay {*}$core_edge -max 2.8 $core_scan_outputs
  set_input_delay {*}$ring_edge -min 0.0 $ring_scan_inputs
  set_input_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] $ring_scan_inputs
  set_output_delay {*}$ring_edge -min 0.0 $ring_scan_outputs
  set_output_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] $ring_scan_outputs
}

# Scan controls in the flow
# Left free so that repair sees the shift paths and the fan-out of scan_en
if {$mode eq "flow"} {
  set_input_delay {*}$core_edge -min 0.0 $scan_controls
  set_input_delay {*}$core_edge -max 2.8 $scan_controls
  # Both controls are held still while either clock runs, so their setup to
  # the ring_clk flops is left out here. Otherwise the core_clk input delay and
  # tree latency fill the crossing's one-period bound and repair stalls on it.
  set_false_path -setup -from $scan_controls -to [get_clocks ring_clk]

  # Room for the late change
  # The saturating revision registers each sum's overflow test beside the
  # sum's sign bit and clamps the registered sum in the write cycle, by an
  # ECO that may only size its own cells. Its flops came 0.19 to 0.30 ns
  # behind the sign registers, so the flow closes those four 0.5 ns early:
  # their setup uncertainty here is 0.71 ns against the 0.21 ns that sign-off
  # applies. The ECO's own session sets FLOW_ECO_ROOM to 0.
  if {![info exists ::env(FLOW_ECO_ROOM)] || $::env(FLOW_ECO_ROOM) != 0} {
    set eco_clock_pins [get_pins {u_accumulator.even_write_data?23?*/CLK u_accumulator.even_write_data?47?*/CLK u_accumulator.odd_write_data?23?*/CLK u_accumulator.odd_write_data?47?*/CLK}]
    if {[llength $eco_clock_pins] != 4} {
      error "maesteg_frm.sdc: [llength $eco_clock_pins] sign-bit clock pins, not 4"
    }
    set_clock_uncertainty -setup 0.71 $eco_clock_pins
  }
}

# Ring and core crossing
# The ring node's request and acknowledge pass through two-stage synchronisers
# with qualified payloads. One core period bounds each way, and hold is not
# checked because the clocks are asynchronous.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Asynchronous resets
if {$mode ne "shift"} {
  # Both reset ports assert without a clock and release through a synchroniser
  # on their own clock, so they get one core period and no hold check
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
}
