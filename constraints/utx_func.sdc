# utx functional mode

# clocks
create_clock -name clk_line -period 12.8 [get_ports clk_line]
create_clock -name clk_client -period 12.0 [get_ports clk_client]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.384 [get_clocks clk_line]
set_clock_uncertainty -setup 0.36 [get_clocks clk_client]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
set line_outside [at_mean_arrival clk_line]
set client_outside [at_mean_arrival clk_client]
set ring_outside [at_mean_arrival clk_ring]

# line: downstream receiver link
set dsr_inputs [get_ports -filter "direction == input" dsr_*]
set dsr_outputs [get_ports -filter "direction == output" dsr_*]
set_input_delay {*}$line_outside -max 5.8 $dsr_inputs
set_input_delay {*}$line_outside -min 0.0 $dsr_inputs
set_output_delay {*}$line_outside -max 5.8 $dsr_outputs
set_output_delay {*}$line_outside -min 0.0 $dsr_outputs

# The SerDes samples with the clock that it sends us, so these outputs count from the clock pin
# and our insertion delay comes out of their budget.
set serdes_outputs [get_ports {serdes_txd[*] laser_en}]
set_output_delay -clock clk_line -max 4.5 $serdes_outputs
set_output_delay -clock clk_line -min 0.0 $serdes_outputs

# client: AXI4-Stream
set client_inputs [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$client_outside -max 6.6 $client_inputs
set_input_delay {*}$client_outside -min 0.0 $client_inputs
set_output_delay {*}$client_outside -max 6.0 [get_ports s_axis_tready]
set_output_delay {*}$client_outside -min 0.0 [get_ports s_axis_tready]

# ring: register ring
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# test ports, 40% of the line period
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$line_outside -max 5.12 $scan_inputs
set_input_delay {*}$line_outside -min 0.0 $scan_inputs
set_output_delay {*}$line_outside -max 5.12 [get_ports {scan_out[*]}]
set_output_delay {*}$line_outside -min 0.0 [get_ports {scan_out[*]}]

# The resets are asserted asynchronously and released through a reset synchronizer in each domain.
# Bound the wire to the synchronizers instead of timing it against a clock.
set reset_inputs [get_ports {rst_line_n rst_client_n rst_ring_n}]
set_max_delay 12.0 -ignore_clock_latency -from $reset_inputs
# Asynchronous assertion has no hold requirement.
set_false_path -hold -from $reset_inputs

# Clock-domain crossings. Every path between two of the asynchronous clocks ends in a synchronizer's first stage,
# or in a register that a synchronized handshake enables while its data stand still.
# Each is bounded to keep the skew between the bits of a word below one period.
foreach {launch capture} {
  clk_client clk_line
  clk_line clk_client
  clk_ring clk_line
  clk_line clk_ring
  clk_ring clk_client
  clk_client clk_ring
} {
  # crossing: bounded, not timed against the capture clock
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # crossing: the capture side is synchronized, so no hold requirement
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
