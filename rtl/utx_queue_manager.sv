// Client-domain queue manager: page allocation, staging and descriptor writes, and occupancy.
// Each beat from the ingress is checked in the order of the drop table; an accepted beat is
// written to its page row, taking the lowest free page at every eighth beat, and the last beat
// writes the descriptor into the queue's ring and, two cycles later, publishes it to the line
// domain behind the frame's page links. Releases and retirements from the line domain return
// pages and advance the rings. While the line domain is not ready every page and ring is cleared.
module utx_queue_manager
  import utx_pkg::*;
#(
  parameter int LLID_COUNT = 4
) (
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         client_config_loaded,
  input  logic                         line_ready_client,
  output logic                         client_ready,
  output logic                         client_open,

  input  logic                         beat_valid,
  input  logic [127:0]                 beat_data,
  input  logic [4:0]                   beat_byte_count,
  input  logic                         beat_first,
  input  logic                         beat_last,
  input  logic [6:0]                   beat_index,
  input  logic [2:0]                   beat_llid,
  input  logic [1:0]                   beat_priority,
  output logic                         beat_ready,

  input  logic                         cfg_client_enable,
  input  logic [7*LLID_COUNT-1:0]      cfg_page_quota,

  output logic                         staging_write_enable,
  output logic [8:0]                   staging_write_address,
  output logic [127:0]                 staging_write_data,
  output logic [1:0]                   descriptor_write_enable,
  output logic [7:0]                   descriptor_write_address,
  output logic [31:0]                  descriptor_write_data,

  output logic                         publish_write,
  output logic [17:0]                  publish_data,
  input  logic                         publish_full,
  output logic                         release_read,
  input  logic [6:0]                   release_data,
  input  logic                         release_empty,

  output logic [112+24*LLID_COUNT-1:0] counters
);

  localparam int QUEUE_COUNT = 4 * LLID_COUNT;
  localparam int RING_DEPTH = ring_depth(LLID_COUNT);
  localparam int SLOT_BITS = (RING_DEPTH == 32) ? 5 : 4;
  localparam int QUEUE_BITS = (QUEUE_COUNT > 16) ? 5 : (QUEUE_COUNT > 8) ? 4 : 3;

  // lowest set bit of a 64-bit vector, as one-hot and as a number
  function automatic logic [63:0] lower_bits_or(input logic [63:0] bits);
    logic [63:0] spread;
    spread = bits << 1;
    for (int shift = 1; shift < 64; shift = shift * 2)
      spread = spread | (spread << shift);
    return spread;
  endfunction

  function automatic logic [5:0] one_hot_number(input logic [63:0] one_hot);
    logic [5:0] number;
    number = '0;
    for (int i = 0; i < 64; i++)
      number = number | ({6{one_hot[i]}} & 6'(i));
    return number;
  endfunction

  // ready flag, raised once the configuration has been committed again after reset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      client_ready <= 1'b0;
    else
      client_ready <= client_config_loaded;
  end

  assign client_open = client_ready && line_ready_client;

  // page and ring state
  logic [63:0]                  free_pages;
  logic                         any_free;
  logic [LLID_COUNT-1:0][6:0]   llid_pages;
  logic [LLID_COUNT-1:0]        quota_ok;
  logic [63:0][2:0]             page_owner;
  logic [QUEUE_COUNT-1:0][5:0]  queue_depth;
  logic [QUEUE_COUNT-1:0][SLOT_BITS-1:0] queue_tail;
  logic [QUEUE_COUNT-1:0]       ring_full;

  // current frame
  logic        dropping;
  logic [5:0]  frame_page;
  logic [5:0]  frame_first_page;
  logic [63:0] frame_pages;
  logic [4:0]  frame_page_count;

  // frame checks, in the order of the drop table
  logic [4:0]  queue;
  logic        llid_in_range;
  logic        page_start;
  logic        check_disabled;
  logic        check_llid;
  logic        check_ring;
  logic        check_quota;
  logic        check_oversize;
  logic        check_runt;
  logic        check_failed;
  logic        drop_now;
  logic        drop_free;
  logic        stall;
  logic        accept;
  logic        allocate;
  logic        publish;
  logic [31:0] ring_full_any;
  logic [7:0]  quota_ok_any;
  logic [10:0] frame_length;

  assign queue = {beat_llid, beat_priority};
  assign llid_in_range = 4'(beat_llid) < 4'(LLID_COUNT);
  assign ring_full_any = 32'(ring_full);
  assign quota_ok_any = 8'(quota_ok);
  assign page_start = beat_index[2:0] == 3'd0;
  assign frame_length = {beat_index, 4'b0000} + 11'(beat_byte_count);

  assign check_disabled = beat_first && !cfg_client_enable;
  assign check_llid = beat_first && !llid_in_range;
  assign check_ring = beat_first && ring_full_any[queue];
  assign check_quota = page_start && !quota_ok_any[beat_llid];
  assign check_oversize = (beat_index >= 7'(MAX_FRAME_BEATS)) || (beat_last && frame_length > 11'(MAX_FRAME_BYTES));
  assign check_runt = beat_last && frame_length < 11'(MIN_FRAME_BYTES);
  assign check_failed = check_disabled || check_llid || check_ring || check_quota || check_oversize || check_runt;

  assign drop_now = beat_valid && !dropping && check_failed;
  assign drop_free = drop_now && !beat_first;
  assign stall = beat_valid && !dropping && !check_failed && page_start && !any_free;
  assign accept = beat_valid && !dropping && !check_failed && !(page_start && !any_free);
  assign allocate = accept && page_start;
  assign publish = accept && beat_last;
  assign beat_ready = !stall;

  // lowest free page, from the bitmap before this cycle's release
  logic [63:0] lowest_free;
  logic [5:0]  lowest_page;
  logic        more_than_one_free;
  logic [5:0]  beat_page;
  logic [5:0]  descriptor_first_page;

  assign lowest_free = free_pages & ~lower_bits_or(free_pages);
  assign lowest_page = one_hot_number(lowest_free);
  assign more_than_one_free = |(free_pages & ~lowest_free);
  assign beat_page = allocate ? lowest_page : frame_page;
  assign descriptor_first_page = beat_first ? lowest_page : frame_first_page;

  // releases and retirements: fetch, owner lookup, apply
  logic       fetch_valid;
  logic [6:0] fetch_entry;
  logic       release_valid;
  logic [5:0] release_page;
  logic [2:0] release_owner;
  logic       retire_valid;
  logic [4:0] retire_queue;
  logic [63:0] released_pages;

  assign release_read = !release_empty;
  assign released_pages = release_valid ? (64'd1 << release_page) : 64'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      release_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else if (!client_open) begin
      fetch_valid <= 1'b0;
      release_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      fetch_valid <= !release_empty;
      release_valid <= fetch_valid && !fetch_entry[6];
      retire_valid <= fetch_valid && fetch_entry[6];
    end
  end

  always_ff @(posedge clock) begin
    if (!release_empty)
      fetch_entry <= release_data;
    release_page <= fetch_entry[5:0];
    release_owner <= page_owner[fetch_entry[5:0]];
    retire_queue <= fetch_entry[4:0];
  end

  // bitmap
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      free_pages <= '1;
      any_free <= 1'b1;
    end else if (!client_open) begin
      free_pages <= '1;
      any_free <= 1'b1;
    end else begin
      free_pages <= (free_pages & ~(allocate ? lowest_free : 64'd0)) | released_pages | (drop_free ? frame_pages : 64'd0);
      any_free <= release_valid || (drop_free && frame_page_count != 5'd0) || (allocate ? more_than_one_free : any_free);
    end
  end

  always_ff @(posedge clock) begin
    if (allocate)
      page_owner[lowest_page] <= beat_llid;
  end

  // pages per LLID and the quota flags for the next cycle
  for (genvar llid = 0; llid < LLID_COUNT; llid++) begin : g_llid
    logic [6:0] quota;
    logic [6:0] base;
    logic [6:0] after_allocate;
    logic [6:0] after_drop;
    logic       this_allocate;
    logic       this_drop;

    assign quota = cfg_page_quota[7*llid +: 7];
    assign base = llid_pages[llid] - 7'(release_valid && release_owner == 3'(llid));
    assign after_allocate = base + 7'd1;
    assign after_drop = base - 7'(frame_page_count);
    assign this_allocate = allocate && beat_llid == 3'(llid);
    assign this_drop = drop_free && beat_llid == 3'(llid);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        llid_pages[llid] <= '0;
        quota_ok[llid] <= 1'b1;
      end else if (!client_open) begin
        llid_pages[llid] <= '0;
        quota_ok[llid] <= quota != 7'd0;
      end else if (this_allocate) begin
        llid_pages[llid] <= after_allocate;
        quota_ok[llid] <= after_allocate < quota;
      end else if (this_drop) begin
        llid_pages[llid] <= after_drop;
        quota_ok[llid] <= after_drop < quota;
      end else begin
        llid_pages[llid] <= base;
        quota_ok[llid] <= base < quota;
      end
    end
  end

  // descriptor rings
  for (genvar q = 0; q < QUEUE_COUNT; q++) begin : g_queue
    logic this_publish;
    logic this_retire;

    assign this_publish = publish && queue == 5'(q);
    assign this_retire = retire_valid && retire_queue == 5'(q);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        queue_depth[q] <= '0;
        queue_tail[q] <= '0;
        ring_full[q] <= 1'b0;
      end else if (!client_open) begin
        queue_depth[q] <= '0;
        queue_tail[q] <= '0;
        ring_full[q] <= 1'b0;
      end else begin
        queue_depth[q] <= queue_depth[q] + 6'(this_publish) - 6'(this_retire);
        queue_tail[q] <= queue_tail[q] + SLOT_BITS'(this_publish);
        if (this_publish && !this_retire)
          ring_full[q] <= queue_depth[q] == 6'(RING_DEPTH - 1);
        else if (!this_publish && this_retire)
          ring_full[q] <= 1'b0;
      end
    end
  end

  // frame state
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dropping <= 1'b0;
      frame_page_count <= '0;
      frame_pages <= '0;
    end else if (!client_open) begin
      dropping <= 1'b0;
      frame_page_count <= '0;
      frame_pages <= '0;
    end else begin
      if (dropping && beat_valid && beat_last)
        dropping <= 1'b0;
      else if (drop_now && !beat_last)
        dropping <= 1'b1;
      if (allocate && beat_first) begin
        frame_pages <= lowest_free;
        frame_page_count <= 5'd1;
      end else if (allocate) begin
        frame_pages <= frame_pages | lowest_free;
        frame_page_count <= frame_page_count + 5'd1;
      end else if (drop_now || publish) begin
        frame_pages <= '0;
        frame_page_count <= '0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (allocate) begin
      frame_page <= lowest_page;
      if (beat_first)
        frame_first_page <= lowest_page;
    end
  end

  // staging and descriptor writes
  logic [SLOT_BITS-1:0] slot;

  assign slot = queue_tail[queue[QUEUE_BITS-1:0]];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      staging_write_enable <= 1'b0;
      descriptor_write_enable <= '0;
    end else begin
      staging_write_enable <= accept && client_open;
      descriptor_write_enable[0] <= publish && client_open && !slot[0];
      descriptor_write_enable[1] <= publish && client_open && slot[0];
    end
  end

  always_ff @(posedge clock) begin
    staging_write_data <= beat_data;
    staging_write_address <= {beat_page, beat_index[2:0]};
    descriptor_write_address <= 8'(queue * (RING_DEPTH / 2)) + 8'(slot >> 1);
    descriptor_write_data <= {10'd0, beat_priority, beat_llid, descriptor_first_page, frame_length};
  end

  // page links and publications, in order, through the client to line FIFO
  logic        link_pending;
  logic [11:0] link_entry;
  logic        publish_staged;
  logic [15:0] publish_staged_entry;
  logic        publish_pending;
  logic [15:0] publish_entry;
  logic        link_taken;
  logic        publish_taken;

  assign publish_write = (link_pending || publish_pending) && !publish_full;
  assign link_taken = link_pending && !publish_full;
  assign publish_taken = publish_pending && !link_pending && !publish_full;
  assign publish_data = link_pending ? {6'b000000, link_entry} : {2'b10, publish_entry};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      link_pending <= 1'b0;
      publish_staged <= 1'b0;
      publish_pending <= 1'b0;
    end else if (!client_open) begin
      link_pending <= 1'b0;
      publish_staged <= 1'b0;
      publish_pending <= 1'b0;
    end else begin
      link_pending <= (allocate && !beat_first) || (link_pending && !link_taken);
      publish_staged <= publish;
      publish_pending <= publish_staged || (publish_pending && !publish_taken);
    end
  end

  always_ff @(posedge clock) begin
    if (allocate && !beat_first)
      link_entry <= {frame_page, lowest_page};
    if (publish)
      publish_staged_entry <= {queue, frame_length};
    if (publish_staged)
      publish_entry <= publish_staged_entry;
  end

  // A new link or publication never finds the previous one still waiting: links are at least
  // eight beats apart and the FIFO is never full.
  assert property (@(posedge clock) disable iff (!reset_n) !(allocate && !beat_first && link_pending && !link_taken));
  assert property (@(posedge clock) disable iff (!reset_n) !(publish_staged && publish_pending && !publish_taken));

  // drop counters
  logic [6:0][15:0] event_counts;
  logic [6:0]       events;

  assign events[0] = publish && client_open;
  assign events[1] = drop_now && check_disabled;
  assign events[2] = drop_now && !check_disabled && check_llid;
  assign events[3] = drop_now && !check_disabled && !check_llid && check_ring;
  assign events[4] = drop_now && !check_disabled && !check_llid && !check_ring && check_quota;
  assign events[5] = drop_now && !check_disabled && !check_llid && !check_ring && !check_quota && check_oversize;
  assign events[6] = drop_now && !check_disabled && !check_llid && !check_ring && !check_quota && !check_oversize;

  for (genvar i = 0; i < 7; i++) begin : g_counter
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n)
        event_counts[i] <= '0;
      else if (events[i] && client_open && event_counts[i] != 16'hFFFF)
        event_counts[i] <= event_counts[i] + 16'd1;
    end
  end

  assign counters = {queue_depth, event_counts};

endmodule
