`timescale 1ns/1ps

// Scan shift and capture on the gate-level netlist, all three clocks from one 20 MHz source
module utx_scan_tb;

  localparam int CHAINS = 8;
  localparam int HEADER_BITS = 16;
  localparam int TAIL_BITS = 64;
  localparam int MAX_LENGTH = 4096;

  logic shift_clock = 1'b0;
  logic reset_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;

  wire [7:0] scan_out;
  wire laser_en;
  wire s_axis_tready;
  wire dsr_gate_ready;
  wire dsr_fit_done;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [131:0] serdes_txd;

  always #25 shift_clock = ~shift_clock;

  utx dut (
    .clk_line              (shift_clock),
    .clk_client            (shift_clock),
    .clk_ring              (shift_clock),
    .rst_line_n            (reset_n),
    .rst_client_n          (reset_n),
    .rst_ring_n            (reset_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .s_axis_tdata          (128'd0),
    .s_axis_tkeep          (16'd0),
    .s_axis_tlast          (1'b0),
    .s_axis_tuser          (5'd0),
    .s_axis_tvalid         (1'b0),
    .s_axis_tready         (s_axis_tready),
    .dsr_mpcp_time         (32'd0),
    .dsr_gate_valid        (1'b0),
    .dsr_gate_start        (32'd0),
    .dsr_gate_length       (16'd0),
    .dsr_gate_llid         (3'd0),
    .dsr_gate_force_report (1'b0),
    .dsr_gate_ready        (dsr_gate_ready),
    .dsr_fit_done          (dsr_fit_done),
    .ring_in_data          (8'd0),
    .ring_in_valid         (1'b0),
    .ring_out_data         (ring_out_data),
    .ring_out_valid        (ring_out_valid),
    .serdes_txd            (serdes_txd),
    .laser_en              (laser_en)
  );

  int length [CHAINS];
  int inverted [CHAINS];
  int longest;
  logic [7:0] observed [MAX_LENGTH + TAIL_BITS];
  int laser_samples;
  int laser_wrong;
  int passed;
  int failed;

  // Header, then 0011 repeated. The header carries the chain number, so that a
  // chain of the wrong length or one crossed with another shows up.
  function automatic logic pattern_bit(int chain, int index, bit second);
    logic [HEADER_BITS-1:0] header;
    logic value;
    header = {4'b1110, 1'b0, 3'(chain), 1'b1, ~3'(chain), 4'b0110};
    if (index < HEADER_BITS)
      value = header[HEADER_BITS - 1 - index];
    else
      value = ((index - HEADER_BITS) % 4) >= 2;
    return value ^ second;
  endfunction

  // Inputs change 5 ns after the falling edge; outputs are strobed 19 ns after it, before the rising edge.
  task automatic cycle(input logic [7:0] bits, output logic [7:0] strobe);
    #5;
    scan_in = bits;
    #14;
    strobe = scan_out;
    check_laser();
    @(negedge shift_clock);
  endtask

  task automatic check_laser();
    laser_samples++;
    if (laser_en !== 1'b0) begin
      if (laser_wrong == 0)
        $display("laser_en is %b at %0t ns", laser_en, $time);
      laser_wrong++;
    end
  endtask

  task automatic report_laser(string phase);
    if (laser_wrong == 0) begin
      passed++;
      $display("PASS laser_en low at all %0d samples of %s", laser_samples, phase);
    end else begin
      failed++;
      $display("FAIL laser_en not low at %0d of %0d samples of %s", laser_wrong, laser_samples, phase);
    end
    laser_samples = 0;
    laser_wrong = 0;
  endtask

  // the stream in at scan_in[chain], seen at scan_out[chain] exactly length[chain] cycles later
  task automatic shift(bit second, int cycles);
    logic [7:0] bits;
    logic [7:0] strobe;
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = pattern_bit(chain, t, second);
      cycle(bits, strobe);
      observed[t] = strobe;
    end
  endtask

  task automatic compare(int chain, bit second, int cycles, output int errors, output int first_error);
    errors = 0;
    first_error = -1;
    if (length[chain] < 0)
      return;
    for (int t = length[chain]; t < cycles; t++) begin
      if (observed[t][chain] !== (pattern_bit(chain, t - length[chain], second) ^ inverted[chain][0])) begin
        if (errors == 0)
          first_error = t;
        errors++;
      end
    end
  endtask

  // cycle at which the header first appears, for a chain that fails
  function automatic int header_seen(int chain, bit second, int cycles);
    bit match;
    for (int t = 0; t + HEADER_BITS <= cycles; t++) begin
      match = 1'b1;
      for (int i = 0; i < HEADER_BITS; i++)
        if (observed[t + i][chain] !== (pattern_bit(chain, i, second) ^ inverted[chain][0]))
          match = 1'b0;
      if (match)
        return t;
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    int errors_in [CHAINS];
    int errors_out [CHAINS];
    int first_in [CHAINS];
    int first_out [CHAINS];
    int known [CHAINS];
    int seen;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      length[chain] = -1;
      inverted[chain] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      if ($value$plusargs($sformatf("inverted%0d=%%d", chain), value))
        inverted[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (longest == 0 || longest > MAX_LENGTH) begin
      $display("FAIL no chain length given, or one above %0d", MAX_LENGTH);
      $display("BENCH %0d passed, %0d failed", 0, 1);
      $finish;
    end
    cycles = longest + TAIL_BITS;

    // In test mode the resets bypass their synchronizers: pulse them, then hold them released.
    repeat (3) @(negedge shift_clock);
    #5 reset_n = 1'b1;
    @(negedge shift_clock);
    @(negedge shift_clock);

    // shift in
    shift(1'b0, cycles);
    report_laser("the first shift");
    for (int chain = 0; chain < CHAINS; chain++)
      compare(chain, 1'b0, cycles, errors_in[chain], first_in[chain]);

    // one capture cycle
    #5 scan_en = 1'b0;
    #14 check_laser();
    @(posedge shift_clock);
    #15 check_laser();
    @(negedge shift_clock);
    #5 scan_en = 1'b1;
    check_laser();
    @(negedge shift_clock);
    report_laser("the capture cycle");

    // shift out the captured bits with the complement of the pattern behind them
    shift(1'b1, cycles);
    report_laser("the second shift");
    for (int chain = 0; chain < CHAINS; chain++) begin
      compare(chain, 1'b1, cycles, errors_out[chain], first_out[chain]);
      known[chain] = 0;
      for (int t = 0; t < length[chain] && t < cycles; t++)
        known[chain] += (observed[t][chain] === 1'b0 || observed[t][chain] === 1'b1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        seen = header_seen(chain, 1'b1, cycles);
        failed++;
        if (seen < 0)
          $display("FAIL chain %0d: not traced, and its header never reached scan_out[%0d] in %0d cycles", chain, chain, cycles);
        else
          $display("FAIL chain %0d: not traced, and its header reached scan_out[%0d] after %0d cycles", chain, chain, seen);
        continue;
      end
      if (errors_in[chain] == 0 && errors_out[chain] == 0) begin
        passed++;
        $display("PASS chain %0d: length %0d, %0d of %0d bits out in order after the first shift and %0d of %0d after capture; captured bits %0d known, %0d unknown",
                 chain, length[chain], cycles - length[chain], cycles - length[chain], cycles - length[chain],
                 cycles - length[chain], known[chain], length[chain] - known[chain]);
      end else begin
        seen = header_seen(chain, 1'b1, cycles);
        failed++;
        $display("FAIL chain %0d: length %0d, %0d of %0d bits wrong after the first shift (first at cycle %0d), %0d wrong after capture (first at cycle %0d)",
                 chain, length[chain], errors_in[chain], cycles - length[chain], first_in[chain], errors_out[chain],
                 first_out[chain]);
        if (seen < 0)
          $display("chain %0d: its header never reached scan_out[%0d] in the second shift", chain, chain);
        else
          $display("chain %0d: its header reached scan_out[%0d] after %0d cycles of the second shift", chain, chain, seen);
      end
    end
    $display("BENCH %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
