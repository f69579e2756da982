`timescale 1ns/1ps

// Four-state reset: after all three resets, no output port may be unknown
module utx_xprop_tb;

  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 40;
  localparam int SAMPLE_CYCLES = 50;

  logic clk_line = 1'b0;
  logic clk_client = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_line_n = 1'b1;
  logic rst_client_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic s_axis_tvalid = 1'b0;
  logic dsr_gate_valid = 1'b0;
  logic ring_in_valid = 1'b0;

  wire [7:0] scan_out;
  wire s_axis_tready;
  wire dsr_gate_ready;
  wire dsr_fit_done;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [131:0] serdes_txd;
  wire laser_en;

  always #6.4 clk_line = ~clk_line;
  always #6.0 clk_client = ~clk_client;
  always #20.0 clk_ring = ~clk_ring;

  // inputs at their idle values, test inputs low
  utx dut (
    .clk_line              (clk_line),
    .clk_client            (clk_client),
    .clk_ring              (clk_ring),
    .rst_line_n            (rst_line_n),
    .rst_client_n          (rst_client_n),
    .rst_ring_n            (rst_ring_n),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (8'd0),
    .scan_out              (scan_out),
    .s_axis_tdata          (128'd0),
    .s_axis_tkeep          (16'd0),
    .s_axis_tlast          (1'b0),
    .s_axis_tuser          (5'd0),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tready         (s_axis_tready),
    .dsr_mpcp_time         (32'd0),
    .dsr_gate_valid        (dsr_gate_valid),
    .dsr_gate_start        (32'd0),
    .dsr_gate_length       (16'd0),
    .dsr_gate_llid         (3'd0),
    .dsr_gate_force_report (1'b0),
    .dsr_gate_ready        (dsr_gate_ready),
    .dsr_fit_done          (dsr_fit_done),
    .ring_in_data          (8'd0),
    .ring_in_valid         (ring_in_valid),
    .ring_out_data         (ring_out_data),
    .ring_out_valid        (ring_out_valid),
    .serdes_txd            (serdes_txd),
    .laser_en              (laser_en)
  );

  // unknown bits seen per port, over the samples after reset
  int unknown_laser_en;
  int unknown_s_axis_tready;
  int unknown_dsr_gate_ready;
  int unknown_dsr_fit_done;
  int unknown_ring_out_valid;
  int unknown_scan_out;
  int unknown_serdes_txd;
  int unknown_ring_out_data;
  int samples_line;
  int samples_client;
  int samples_ring;
  int passed;
  int failed;
  bit sampling;
  string unknown_input;

  function automatic int unknown_bits(logic [131:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      count += (value[i] !== 1'b0 && value[i] !== 1'b1);
    return count;
  endfunction

  // strobe 1 ns before each rising edge of the port's clock
  always @(negedge clk_line) if (sampling) begin
    #5.4;
    samples_line++;
    unknown_laser_en += unknown_bits(laser_en, 1);
    unknown_dsr_gate_ready += unknown_bits(dsr_gate_ready, 1);
    unknown_dsr_fit_done += unknown_bits(dsr_fit_done, 1);
    unknown_scan_out += unknown_bits(scan_out, 8);
    unknown_serdes_txd += unknown_bits(serdes_txd, 132);
  end

  always @(negedge clk_client) if (sampling) begin
    #5.0;
    samples_client++;
    unknown_s_axis_tready += unknown_bits(s_axis_tready, 1);
  end

  always @(negedge clk_ring) if (sampling) begin
    #19.0;
    samples_ring++;
    unknown_ring_out_valid += unknown_bits(ring_out_valid, 1);
    unknown_ring_out_data += unknown_bits(ring_out_data, 8);
  end

  task automatic report(string kind, string port, int width, int unknown, int samples);
    if (unknown == 0 && samples > 0) begin
      passed++;
      $display("PASS %s output %s: %0d bits known at all %0d samples", kind, port, width, samples);
    end else begin
      failed++;
      $display("FAIL %s output %s: %0d unknown bits over %0d samples", kind, port, unknown, samples);
    end
  endtask

  initial begin
    // Resets are asserted after time 0, so that the asynchronous clear is an event in every flop.
    #1;
    $display("unknown output bits before reset: laser_en %0d, s_axis_tready %0d, dsr_gate_ready %0d, serdes_txd %0d, ring_out_valid %0d",
             unknown_bits(laser_en, 1), unknown_bits(s_axis_tready, 1), unknown_bits(dsr_gate_ready, 1),
             unknown_bits(serdes_txd, 132), unknown_bits(ring_out_valid, 1));
    rst_line_n = 1'b0;
    rst_client_n = 1'b0;
    rst_ring_n = 1'b0;

    // the check's own failing case: one valid input left unknown
    if ($value$plusargs("unknown_input=%s", unknown_input)) begin
      $display("input %s left unknown", unknown_input);
      if (unknown_input == "s_axis_tvalid")
        s_axis_tvalid = 1'bx;
      else if (unknown_input == "dsr_gate_valid")
        dsr_gate_valid = 1'bx;
      else if (unknown_input == "ring_in_valid")
        ring_in_valid = 1'bx;
      else
        $display("FAIL no input named %s", unknown_input);
    end

    repeat (RESET_CYCLES) @(posedge clk_ring);
    #3 rst_line_n = 1'b1;
    rst_client_n = 1'b1;
    rst_ring_n = 1'b1;

    // two synchronizer stages and the flush handshake between the domains
    repeat (SETTLE_CYCLES) @(posedge clk_ring);
    sampling = 1'b1;
    repeat (SAMPLE_CYCLES) @(posedge clk_ring);
    sampling = 1'b0;
    #50;

    report("control", "laser_en", 1, unknown_laser_en, samples_line);
    report("control", "s_axis_tready", 1, unknown_s_axis_tready, samples_client);
    report("control", "dsr_gate_ready", 1, unknown_dsr_gate_ready, samples_line);
    report("control", "dsr_fit_done", 1, unknown_dsr_fit_done, samples_line);
    report("control", "ring_out_valid", 1, unknown_ring_out_valid, samples_ring);
    report("test", "scan_out", 8, unknown_scan_out, samples_line);
    report("data", "serdes_txd", 132, unknown_serdes_txd, samples_line);
    report("data", "ring_out_data", 8, unknown_ring_out_data, samples_ring);
    $display("BENCH %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
