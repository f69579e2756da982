// Request and acknowledge toggle crossing for one multi-bit value.
// A start in the request domain toggles the request; the response domain sees the toggle through
// a synchronizer, takes the value and answers with its own toggle, which ends the busy state.
// With FORWARD set the value travels with the request (a commit): it is held in the request
// domain and copied in the response domain. Otherwise it travels back (a snapshot): the response
// domain holds it and the request domain copies it when the acknowledge arrives.
// response_taken rises in the response domain at its first take after its own reset.
module utx_handshake #(
  parameter int               WIDTH = 1,
  parameter bit               FORWARD = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             request_clock,
  input  logic             request_reset_n,
  input  logic             request_copy_reset_n,
  input  logic             request_start,
  output logic             request_busy,
  input  logic             response_clock,
  input  logic             response_reset_n,
  output logic             response_taken,
  input  logic             scan_enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic request_toggle;
  logic acknowledge_toggle;
  logic acknowledge_synchronized;
  logic acknowledge_seen;
  logic request_synchronized;
  logic request_done;
  logic response_take;

  // request side
  always_ff @(posedge request_clock or negedge request_reset_n) begin
    if (!request_reset_n) begin
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      request_toggle <= request_toggle ^ request_start;
      acknowledge_seen <= acknowledge_synchronized;
    end
  end

  assign request_busy = request_toggle ^ acknowledge_seen;
  assign request_done = acknowledge_synchronized ^ acknowledge_seen;

  utx_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clock    (request_clock),
    .reset_n  (request_reset_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_synchronized)
  );

  // response side
  utx_sync #(.WIDTH(1)) u_request_sync (
    .clock    (response_clock),
    .reset_n  (response_reset_n),
    .data_in  (request_toggle),
    .data_out (request_synchronized)
  );

  assign response_take = request_synchronized ^ acknowledge_toggle;

  always_ff @(posedge response_clock or negedge response_reset_n) begin
    if (!response_reset_n) begin
      acknowledge_toggle <= 1'b0;
      response_taken <= 1'b0;
    end else begin
      acknowledge_toggle <= request_synchronized;
      if (response_take)
        response_taken <= 1'b1;
    end
  end

  // holding register and copy
  // Each gate also opens in reset, so that a simulation whose reset starts low, with no edge,
  // still loads the reset value.
  logic             hold_clock;
  logic             copy_clock;
  logic [WIDTH-1:0] hold;

  if (FORWARD) begin : g_forward

    utx_clock_gate u_hold_gate (
      .clock       (request_clock),
      .enable      (request_start || !request_reset_n),
      .scan_enable (scan_enable),
      .gated_clock (hold_clock)
    );

    always_ff @(posedge hold_clock or negedge request_reset_n) begin
      if (!request_reset_n)
        hold <= RESET_VALUE;
      else
        hold <= data_in;
    end

    utx_clock_gate u_copy_gate (
      .clock       (response_clock),
      .enable      (response_take || !response_reset_n),
      .scan_enable (scan_enable),
      .gated_clock (copy_clock)
    );

    always_ff @(posedge copy_clock or negedge response_reset_n) begin
      if (!response_reset_n)
        data_out <= RESET_VALUE;
      else
        data_out <= hold;
    end

  end else begin : g_backward

    utx_clock_gate u_hold_gate (
      .clock       (response_clock),
      .enable      (response_take || !response_reset_n),
      .scan_enable (scan_enable),
      .gated_clock (hold_clock)
    );

    always_ff @(posedge hold_clock or negedge response_reset_n) begin
      if (!response_reset_n)
        hold <= RESET_VALUE;
      else
        hold <= data_in;
    end

    utx_clock_gate u_copy_gate (
      .clock       (request_clock),
      .enable      (request_done || !request_copy_reset_n),
      .scan_enable (scan_enable),
      .gated_clock (copy_clock)
    );

    always_ff @(posedge copy_clock or negedge request_copy_reset_n) begin
      if (!request_copy_reset_n)
        data_out <= RESET_VALUE;
      else
        data_out <= hold;
    end

  end

  // a start is only given while idle
  assert property (@(posedge request_clock) disable iff (!request_reset_n) !(request_start && request_busy));

endmodule
