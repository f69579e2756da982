// Client stream input slice. Every beat lands in a plain input register, moves into a two-entry
// skid buffer when the queue manager cannot take it at once, and reaches the queue manager through
// an output register that adds the beat's place in its frame. s_axis_tready is a register that
// stays high only while the skid buffer can still absorb the beats that are already under way.
// After a flush that found a frame half taken, beats are discarded up to and including the next
// tlast.
module utx_axis_ingress (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         open,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [4:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [4:0]   beat_byte_count,
  output logic         beat_first,
  output logic         beat_last,
  output logic [6:0]   beat_index,
  output logic [2:0]   beat_llid,
  output logic [1:0]   beat_priority,
  input  logic         beat_ready
);

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [4:0]   user;
  } entry_t;

  // a beat past the input register carries its byte count in place of tkeep
  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         last;
    logic [4:0]   user;
  } beat_t;

  function automatic logic [4:0] bit_count(input logic [15:0] bits);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < 16; i++)
      count = count + 5'(bits[i]);
    return count;
  endfunction

  // input register
  entry_t input_entry;
  logic   input_valid;
  logic   input_ready;

  always_ff @(posedge clock) begin
    input_entry <= {s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser};
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid;
      input_ready <= s_axis_tready;
    end
  end

  // frame tracking at the port and discard
  // The frame flag runs through flushes but not through our own reset, because the DMA starts
  // again with a first beat after a client reset.
  logic taken;
  logic port_in_frame;
  logic port_in_frame_next;
  logic discard;
  logic keep_beat;

  assign taken = input_valid && input_ready;
  assign keep_beat = taken && !discard && open;
  assign port_in_frame_next = taken ? !input_entry.last : port_in_frame;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_in_frame <= 1'b0;
      discard <= 1'b0;
    end else begin
      port_in_frame <= port_in_frame_next;
      if (!open)
        discard <= port_in_frame_next;
      else if (taken && input_entry.last)
        discard <= 1'b0;
    end
  end

  // The byte count is taken from the input register, so that it is ready before the skid buffer's
  // select reaches it; the data bits are spread along the port edge, and that select with them.
  beat_t input_beat;

  assign input_beat = '{data: input_entry.data, bytes: bit_count(input_entry.keep), last: input_entry.last,
                        user: input_entry.user};

  // skid buffer
  beat_t [1:0]  skid;
  logic         skid_write;
  logic         skid_read;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_push;
  logic         skid_pop;
  beat_t        head;
  logic         head_valid;
  logic         output_load;
  logic         consume;

  assign head_valid = (skid_count != 2'd0) || keep_beat;
  assign head = (skid_count != 2'd0) ? skid[skid_read] : input_beat;
  assign output_load = !beat_valid || beat_ready;
  assign consume = head_valid && output_load && open;
  assign skid_pop = consume && (skid_count != 2'd0);
  assign skid_push = keep_beat && !(consume && skid_count == 2'd0);
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  // A kept beat is written into the free entry at skid_write even when it passes straight on; the
  // entry counts only on a push. The gate enable then does not wait for beat_ready, which comes
  // through the queue manager's page logic and missed the clock gate's check by 7.7 ns.
  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic entry_clock;

    utx_clock_gate u_gate (
      .clock       (clock),
      .enable      (keep_beat && skid_write == 1'(i)),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    beat_t value;

    always_ff @(posedge entry_clock) begin
      value <= input_beat;
    end

    assign skid[i] = value;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
      s_axis_tready <= 1'b0;
    end else if (!open) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ skid_pop;
      skid_count <= skid_count_next;
      // room for the beat in the input register and one more
      s_axis_tready <= (skid_count_next == 2'd0) || (skid_count_next == 2'd1 && !s_axis_tready);
    end
  end

  // output register with the beat's place in its frame
  logic       frame_open;
  logic [6:0] next_index;
  logic [4:0] frame_user;
  logic       head_first;

  assign head_first = !frame_open;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      frame_open <= 1'b0;
      next_index <= '0;
      frame_user <= '0;
    end else if (!open) begin
      beat_valid <= 1'b0;
      frame_open <= 1'b0;
      next_index <= '0;
    end else begin
      if (consume)
        beat_valid <= 1'b1;
      else if (beat_ready)
        beat_valid <= 1'b0;
      if (consume) begin
        frame_open <= !head.last;
        if (head_first) begin
          next_index <= 7'd1;
          frame_user <= head.user;
        end else if (next_index != 7'd127) begin
          next_index <= next_index + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (consume) begin
      beat_data <= head.data;
      beat_byte_count <= head.bytes;
      beat_last <= head.last;
      beat_first <= head_first;
      beat_index <= head_first ? 7'd0 : next_index;
      beat_llid <= head_first ? head.user[2:0] : frame_user[2:0];
      beat_priority <= head_first ? head.user[4:3] : frame_user[4:3];
    end
  end

  // the entry at skid_write is free whenever a beat is kept
  kept_into_free_entry: assert property (@(posedge clock) disable iff (!reset_n)
    keep_beat |-> skid_count != 2'd2);

endmodule
