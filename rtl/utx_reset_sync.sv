// Reset synchronizer: asynchronous assertion, release after two clock edges
module utx_reset_sync #(
  // 1: also drive clocked_reset_n from a chain of its own; 0: no such chain, and clocked_reset_n
  // is tied high
  parameter bit CLOCKED_OUTPUT = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic synchronized_reset_n,
  output logic clocked_reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test mode the tester drives the reset directly
  assign synchronized_reset_n = test_mode ? reset_n : second_stage;

  // clocked copy of the second stage, from a synchronizer of its own
  // Its second stage has no asynchronous clear, so its assertion also comes at a clock edge, one
  // edge after the reset port falls, while its release comes at the same edge as the second
  // stage's. Each first stage, which can go metastable at the release, feeds one flop alone. The
  // chain exists only where the output is used, so that no first stage is left without a load.
  if (CLOCKED_OUTPUT) begin : g_clocked
    logic clocked_first_stage;
    logic clocked_stage;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n)
        clocked_first_stage <= 1'b0;
      else
        clocked_first_stage <= 1'b1;
    end

    always_ff @(posedge clock) begin
      clocked_stage <= clocked_first_stage;
    end

    assign clocked_reset_n = test_mode ? reset_n : clocked_stage;
  end else begin : g_no_clocked
    assign clocked_reset_n = 1'b1;
  end

endmodule
