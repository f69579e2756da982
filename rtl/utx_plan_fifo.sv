// Plan FIFO of the grant scheduler
//
// Holds the planned frames in transmission order. Up to two entries are written per cycle, and
// the head is kept in an output register so that it is stable until popped. The last-frame flag
// is set on the newest entry when a fit ends, which may be the cycle that writes that entry.
//
// The head can skip ahead: at the start of a burst whose first entry lies behind the frames of
// dropped grants, the head is loaded from that entry, and the entries passed over stay stored
// until they are purged. They always lie between the oldest stored entry and the head. An entry
// popped while such entries are stored frees the oldest one's place: the oldest entry is taken
// into a register and its place freed at the pop, and in the next cycle the register is written
// into the popped entry's place, which then ends the passed-over run. So every pop and every purge
// frees an entry at once, and the stored entries are exactly the planned frames that are neither
// sent nor discarded. The copy comes a cycle after the pop so that the entries' clock gates are
// enabled from registers; no purge reads an entry during a burst, so none reads it before it lands.
module utx_plan_fifo #(
  parameter int WIDTH = 23,
  parameter int DEPTH = 64
) (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_enable,
  input  logic clear,

  input  logic write_first,
  input  logic [WIDTH-1:0] write_first_data,
  input  logic write_second,
  input  logic [WIDTH-1:0] write_second_data,
  input  logic mark_last,
  output logic [$clog2(DEPTH):0] write_index,

  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic head_last,
  input  logic pop,

  // skip: the head moves to skip_index, which must hold a stored entry
  input  logic skip,
  input  logic [$clog2(DEPTH):0] skip_index,

  // the oldest stored entry when it was passed over by a skip
  output logic oldest_valid,
  output logic [WIDTH-1:0] oldest_data,
  output logic behind,
  input  logic purge_oldest,
  output logic free
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // pointers carry one bit more than the index, so that a full FIFO differs from an empty one
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic [POINTER_BITS:0] oldest_pointer;
  logic [POINTER_BITS:0] head_pointer;
  logic [POINTER_BITS:0] stored_count;
  logic [POINTER_BITS:0] used_count;
  logic [POINTER_BITS:0] boundary;
  logic [DEPTH-1:0] last_flags;
  logic [WIDTH-1:0] entries [DEPTH];

  logic [POINTER_BITS-1:0] write_slot;
  logic [POINTER_BITS-1:0] second_slot;
  logic [POINTER_BITS-1:0] newest_slot;
  logic [POINTER_BITS-1:0] oldest_slot;
  logic [POINTER_BITS-1:0] head_slot;
  logic [POINTER_BITS:0] load_pointer;
  logic [POINTER_BITS-1:0] load_slot;
  logic skip_move;
  logic load_head;
  logic [1:0] write_count;
  logic pop_oldest;
  logic pop_behind;
  logic copy_pending;
  logic [POINTER_BITS-1:0] copy_target;
  logic [WIDTH-1:0] copy_data;

  assign write_index = write_pointer;
  assign write_slot = write_pointer[POINTER_BITS-1:0];
  assign second_slot = write_slot + 1'b1;
  assign newest_slot = write_slot + POINTER_BITS'(write_count) - 1'b1;
  assign oldest_slot = oldest_pointer[POINTER_BITS-1:0];
  assign head_slot = head_pointer[POINTER_BITS-1:0];
  assign write_count = {1'b0, write_first} + {1'b0, write_second};
  assign stored_count = write_pointer - read_pointer;
  assign used_count = write_pointer - oldest_pointer;

  // entries from the oldest up to the boundary were passed over by a skip and wait to be purged
  assign boundary = head_valid ? head_pointer : read_pointer;
  assign behind = oldest_pointer != boundary;
  assign oldest_valid = behind;
  assign pop_oldest = pop && (head_pointer == oldest_pointer);
  assign pop_behind = pop && (head_pointer != oldest_pointer);
  assign free = pop || (purge_oldest && oldest_valid);
  assign oldest_data = entries[oldest_slot];

  assign skip_move = skip && (boundary != skip_index);
  assign load_pointer = skip_move ? skip_index : read_pointer;
  assign load_slot = load_pointer[POINTER_BITS-1:0];
  assign load_head = skip_move || ((!head_valid || pop) && (stored_count != 0));

  // Entries alternate between an even and an odd bank, so that the two writes of a cycle always
  // go to different banks and each bank needs one data multiplexer instead of one per entry.
  logic [WIDTH-1:0] bank_data [2];

  assign bank_data[0] = write_slot[0] ? write_second_data : write_first_data;
  assign bank_data[1] = write_slot[0] ? write_first_data : write_second_data;

  // the copy of the oldest passed-over entry into the place of an entry popped behind it
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_pending <= 1'b0;
    end else begin
      copy_pending <= pop_behind && !clear;
    end
  end

  always_ff @(posedge clock) begin
    copy_target <= head_slot;
    copy_data <= oldest_data;
  end

  // entry storage, one clock gate per entry; a popped entry behind passed-over ones takes the oldest
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic first_hit;
    logic second_hit;
    logic copy_hit;
    logic entry_clock;

    assign first_hit = write_first && (write_slot == POINTER_BITS'(i));
    assign second_hit = write_second && (second_slot == POINTER_BITS'(i));
    assign copy_hit = copy_pending && (copy_target == POINTER_BITS'(i));

    utx_clock_gate u_gate (
      .clock(clock),
      .enable(first_hit || second_hit || copy_hit),
      .scan_enable(scan_enable),
      .gated_clock(entry_clock)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clock) begin
      value <= copy_hit ? copy_data : bank_data[i % 2];
    end

    assign entries[i] = value;
  end

  // last flags; a purge reads no flag, so a copied entry keeps the flag of its place
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_flags <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if ((write_first && (write_slot == POINTER_BITS'(i))) ||
            (write_second && (second_slot == POINTER_BITS'(i)))) begin
          last_flags[i] <= mark_last && (newest_slot == POINTER_BITS'(i));
        end else if (mark_last && (newest_slot == POINTER_BITS'(i))) begin
          last_flags[i] <= 1'b1;
        end
      end
    end
  end

  // pointers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      oldest_pointer <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      oldest_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (POINTER_BITS + 1)'(write_count);
      if (load_head) begin
        read_pointer <= load_pointer + 1'b1;
      end
      if (free) begin
        oldest_pointer <= oldest_pointer + 1'b1;
      end
    end
  end

  // head register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_last <= 1'b0;
      head_pointer <= '0;
    end else if (clear) begin
      head_valid <= 1'b0;
      head_last <= 1'b0;
      head_pointer <= '0;
    end else if (load_head) begin
      head_valid <= 1'b1;
      head_last <= last_flags[load_slot] || (mark_last && (load_slot == newest_slot));
      head_pointer <= load_pointer;
    end else begin
      if (pop) begin
        head_valid <= 1'b0;
      end
      if (mark_last && head_valid && (head_slot == newest_slot)) begin
        head_last <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (load_head) begin
      head_data <= entries[load_slot];
    end
  end

  // The scheduler reserves room before it writes, so an overflow is a design fault. A skip goes
  // to a stored entry ahead of the head, a purge takes only an entry that was passed over and never
  // comes with a pop or a copy, and a write never goes to a stored entry, so never to a copy's place.
  // The framer takes a frame at most every other cycle, so a copy has landed before the next pop.
  always_ff @(posedge clock) begin
    if (reset_n && !clear) begin
      assert (32'(used_count) + 32'(write_count) <= DEPTH + 32'(free));
      assert (!(pop && !head_valid));
      assert (!(skip_move && pop));
      assert (!(skip_move && ((skip_index - boundary) >= (write_pointer - boundary))));
      assert (!(purge_oldest && !oldest_valid));
      assert (!(purge_oldest && pop));
      assert (!(purge_oldest && copy_pending));
      assert (!(pop && copy_pending));
    end
  end

endmodule
