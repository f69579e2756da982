# utx scan shift mode

# The tester drives the three clock ports at 20 MHz from one source, so the clocks share one waveform
# and the hops between domains are timed.
set shift_period 50.0
set shift_waveform {0.0 25.0}
foreach clock {clk_line clk_client clk_ring} {
  create_clock -name $clock -period $shift_period -waveform $shift_waveform [get_ports $clock]
}
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan shift with the synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the derate.
set sram_masters [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

# Every pin is held to the cells' own 1.5 ns. The SRAM address and mask inputs carry 0.75 ns in the
# SRAM views that the flow and sign-off read, in place of the kit's 0.04 ns, which no driver meets at the
# slow corner. An SDC can set a slew limit on the design, a port or a clock, not on a pin.
set_max_transition 1.5 [current_design]

# port budgets from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl

# every port at 40% of the shift period, against the clock of its interface
set port_delay [expr {0.4 * $shift_period}]
set line_inputs [get_ports -filter "direction == input" {dsr_* scan_in[*] scan_en test_mode rst_line_n}]
set line_outputs [get_ports -filter "direction == output" {dsr_* serdes_txd[*] laser_en scan_out[*]}]
set client_inputs [get_ports -filter "direction == input" {s_axis_* rst_client_n}]
set client_outputs [get_ports s_axis_tready]
set ring_inputs [get_ports -filter "direction == input" {ring_* rst_ring_n}]
set ring_outputs [get_ports -filter "direction == output" ring_*]
foreach {clock inputs outputs} [list clk_line $line_inputs $line_outputs clk_client $client_inputs $client_outputs clk_ring $ring_inputs $ring_outputs] {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $port_delay $inputs
  set_input_delay {*}$outside -min 0.0 $inputs
  set_output_delay {*}$outside -max $port_delay $outputs
  set_output_delay {*}$outside -min 0.0 $outputs
}
