// Register ring node with the configuration shadows and the crossings to the line and client domains.
// Every byte is taken into an input register and leaves from the output register one cycle later;
// a read that names this node replaces data bytes 3 to 6 and a served request sets status bit 0.
// A write lands in the shadow when the status byte arrives, so a packet cut short does nothing.
// COMMIT, and the end of a destination domain's reset, copy the shadow into a holding register and
// hand it over by a toggle handshake whose ring-side flops are reset only with the destination
// domain; SNAPSHOT fetches the counters back.
module utx_ring_node
  import utx_pkg::*;
#(
  parameter int LLID_COUNT = 4,
  parameter int RING_NODE = 1
) (
  input  logic                              clk_ring,
  input  logic                              clk_line,
  input  logic                              clk_client,
  input  logic                              ring_reset_n,
  input  logic                              ring_state_reset_n,
  input  logic                              line_reset_n,
  input  logic                              client_reset_n,
  input  logic                              line_reset_ring_n,
  input  logic                              client_reset_ring_n,
  input  logic                              scan_enable,

  input  logic [7:0]                        ring_in_data,
  input  logic                              ring_in_valid,
  output logic [7:0]                        ring_out_data,
  output logic                              ring_out_valid,

  output logic                              cfg_line_enable,
  output logic [7:0]                        cfg_sync_cycles,
  output logic [31:0]                       cfg_grant_window,
  output logic [57:0]                       cfg_scrambler_seed,
  output logic [47:0]                       cfg_mac_sa,
  output logic [16*LLID_COUNT-1:0]          cfg_llid_value,
  output logic [128*LLID_COUNT-1:0]         cfg_threshold,

  output logic                              line_config_loaded,

  output logic                              cfg_client_enable,
  output logic [7*LLID_COUNT-1:0]           cfg_page_quota,
  output logic                              client_config_loaded,

  input  logic [127:0]                      line_counters,
  input  logic [112+24*LLID_COUNT-1:0]      client_counters
);

  localparam int QUEUE_COUNT = 4 * LLID_COUNT;
  localparam int LINE_COUNTER_COUNT = 8;
  localparam int CLIENT_COUNTER_COUNT = 7;
  localparam int CLIENT_COUNTER_BITS = 112 + 6 * QUEUE_COUNT;

  // shadow words: seven single registers, then LLID_VALUE, PAGE_QUOTA and THRESHOLD
  localparam int WORD_CONTROL = 0;
  localparam int WORD_SYNC_CYCLES = 1;
  localparam int WORD_GRANT_WINDOW = 2;
  localparam int WORD_SEED_LOW = 3;
  localparam int WORD_SEED_HIGH = 4;
  localparam int WORD_MAC_SA_LOW = 5;
  localparam int WORD_MAC_SA_HIGH = 6;
  localparam int WORD_LLID_VALUE = 7;
  localparam int WORD_PAGE_QUOTA = WORD_LLID_VALUE + LLID_COUNT;
  localparam int WORD_THRESHOLD = WORD_PAGE_QUOTA + LLID_COUNT;
  localparam int WORD_COUNT = WORD_THRESHOLD + 2 * QUEUE_COUNT;
  localparam int WORD_INDEX_BITS = 7;

  localparam int LINE_CONFIG_BITS = 1 + 8 + 32 + 58 + 48 + 16 * LLID_COUNT + 128 * LLID_COUNT;
  localparam int CLIENT_CONFIG_BITS = 1 + 7 * LLID_COUNT;

  localparam logic [31:0] IDENTITY = 32'h5554_5801;

  function automatic logic [31:0] word_mask(input int word);
    if (word == WORD_CONTROL)
      return 32'h0000_0003;
    if (word == WORD_SYNC_CYCLES)
      return 32'h0000_00FF;
    if (word == WORD_SEED_HIGH)
      return 32'h03FF_FFFF;
    if (word == WORD_MAC_SA_HIGH)
      return 32'h0000_FFFF;
    if (word >= WORD_LLID_VALUE && word < WORD_PAGE_QUOTA)
      return 32'h0000_FFFF;
    if (word >= WORD_PAGE_QUOTA && word < WORD_THRESHOLD)
      return 32'h0000_007F;
    if (word >= WORD_THRESHOLD)
      return 32'h0000_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] word_reset(input int word);
    if (word == WORD_SYNC_CYCLES)
      return 32'd40;
    if (word == WORD_GRANT_WINDOW)
      return 32'h0002_0000;
    if (word == WORD_SEED_LOW)
      return 32'hFFFF_FFFF;
    if (word == WORD_SEED_HIGH)
      return 32'h03FF_FFFF;
    if (word >= WORD_LLID_VALUE && word < WORD_PAGE_QUOTA)
      return 32'(word - WORD_LLID_VALUE);
    if (word >= WORD_PAGE_QUOTA && word < WORD_THRESHOLD)
      return 32'd32;
    if (word >= WORD_THRESHOLD)
      return 32'h0000_FFFF;
    return 32'h0000_0000;
  endfunction

  function automatic logic [LINE_CONFIG_BITS-1:0] line_config_reset();
    logic [16*LLID_COUNT-1:0]  llid_values;
    logic [128*LLID_COUNT-1:0] thresholds;
    for (int i = 0; i < LLID_COUNT; i++)
      llid_values[16*i +: 16] = 16'(i);
    thresholds = '1;
    return {thresholds, llid_values, 48'h0, 58'h3FF_FFFF_FFFF_FFFF, 32'h0002_0000, 8'd40, 1'b0};
  endfunction

  function automatic logic [CLIENT_CONFIG_BITS-1:0] client_config_reset();
    logic [7*LLID_COUNT-1:0] quotas;
    for (int i = 0; i < LLID_COUNT; i++)
      quotas[7*i +: 7] = 7'd32;
    return {quotas, 1'b0};
  endfunction

  // input register
  // It is left out of the reset so that the first edge after reset can see whether a packet was
  // already running; that packet is skipped whole.
  logic [7:0] in_data;
  logic       in_valid;

  always_ff @(posedge clk_ring) begin
    in_data <= ring_in_data;
    in_valid <= ring_in_valid;
  end

  // packet state
  typedef enum logic [2:0] {
    STATE_START,
    STATE_SKIP,
    STATE_IDLE,
    STATE_PACKET,
    STATE_TAIL
  } state_t;

  state_t      state;
  logic [2:0]  byte_count;
  logic        is_read;
  logic        is_write;
  logic        served;
  logic [7:0]  address_high;
  logic [15:0] address;
  logic [23:0] read_buffer;
  logic [31:0] write_buffer;
  logic        header_names_node;

  logic [31:0] read_value;
  logic        address_hit;
  logic        write_strobe;
  logic [31:0] write_data;

  assign header_names_node = (in_data[7:4] == 4'(RING_NODE)) && !in_data[3];
  assign write_data = write_buffer;

  // The packet state, the pending flags and the shadow words see the ring reset's assertion only
  // at a clk_ring edge (ring_state_reset_n), so that a commit that starts at that edge copies them
  // whole. The output register is cleared at once.
  logic [7:0] out_data_next;
  logic       out_valid_next;

  always_comb begin
    out_valid_next = 1'b0;
    out_data_next = in_data;
    unique case (state)
      STATE_IDLE, STATE_TAIL: begin
        out_valid_next = in_valid;
      end
      STATE_PACKET: begin
        out_valid_next = in_valid;
        if (in_valid) begin
          unique case (byte_count)
            3'd3: begin
              if (is_read && address_hit)
                out_data_next = read_value[31:24];
            end
            3'd4, 3'd5, 3'd6: begin
              if (is_read && served)
                out_data_next = read_buffer[23:16];
            end
            3'd7: begin
              out_data_next = {in_data[7:1], in_data[0] || served};
            end
            default: begin
            end
          endcase
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_ring or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= out_valid_next;
      ring_out_data <= out_data_next;
    end
  end

  always_ff @(posedge clk_ring or negedge ring_state_reset_n) begin
    if (!ring_state_reset_n) begin
      state <= STATE_START;
      byte_count <= '0;
      is_read <= 1'b0;
      is_write <= 1'b0;
      served <= 1'b0;
      address_high <= '0;
      address <= '0;
    end else begin
      unique case (state)
        STATE_START: begin
          if (in_valid)
            state <= STATE_SKIP;
          else
            state <= STATE_IDLE;
        end
        STATE_SKIP: begin
          if (!in_valid)
            state <= STATE_IDLE;
        end
        STATE_IDLE: begin
          if (in_valid) begin
            is_read <= header_names_node && (in_data[2:0] == 3'd2);
            is_write <= header_names_node && (in_data[2:0] == 3'd1);
            served <= 1'b0;
            byte_count <= 3'd1;
            state <= STATE_PACKET;
          end
        end
        STATE_PACKET: begin
          byte_count <= byte_count + 3'd1;
          if (!in_valid)
            state <= STATE_IDLE;
          else begin
            unique case (byte_count)
              3'd1: begin
                address_high <= in_data;
              end
              3'd2: begin
                address <= {address_high, in_data};
              end
              3'd3: begin
                served <= (is_read || is_write) && address_hit;
              end
              3'd7: begin
                state <= STATE_TAIL;
              end
              default: begin
              end
            endcase
          end
        end
        STATE_TAIL: begin
          if (!in_valid)
            state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // read data and write data shift registers
  always_ff @(posedge clk_ring) begin
    if (state == STATE_PACKET && byte_count == 3'd3)
      read_buffer <= read_value[23:0];
    else
      read_buffer <= {read_buffer[15:0], 8'h00};
    write_buffer <= {write_buffer[23:0], in_data};
  end

  assign write_strobe = (state == STATE_PACKET) && (byte_count == 3'd7) && in_valid && is_write && served;

  // address decode
  typedef enum logic [2:0] {
    SOURCE_IDENTITY,
    SOURCE_WORD,
    SOURCE_COMMIT,
    SOURCE_SNAPSHOT,
    SOURCE_CLIENT_COUNTER,
    SOURCE_LINE_COUNTER,
    SOURCE_QUEUE_DEPTH
  } source_t;

  source_t                    source;
  logic [WORD_INDEX_BITS-1:0] word_index;
  logic [5:0]                 item_index;
  logic [7:0]                 word_offset;

  assign word_offset = address[9:2];

  always_comb begin
    address_hit = 1'b0;
    source = SOURCE_IDENTITY;
    word_index = '0;
    item_index = word_offset[5:0];
    if (address[15:10] == 6'd0 && address[1:0] == 2'd0) begin
      unique case (address[9:8])
        2'd0: begin
          if (word_offset == 8'h00) begin
            address_hit = 1'b1;
            source = SOURCE_IDENTITY;
          end else if (word_offset == 8'h01) begin
            address_hit = 1'b1;
            source = SOURCE_WORD;
            word_index = WORD_INDEX_BITS'(WORD_CONTROL);
          end else if (word_offset == 8'h02) begin
            address_hit = 1'b1;
            source = SOURCE_COMMIT;
          end else if (word_offset == 8'h03) begin
            address_hit = 1'b1;
            source = SOURCE_SNAPSHOT;
          end else if (word_offset >= 8'h04 && word_offset <= 8'h09) begin
            address_hit = 1'b1;
            source = SOURCE_WORD;
            word_index = WORD_INDEX_BITS'(word_offset - 8'h04 + 8'(WORD_SYNC_CYCLES));
          end else if (word_offset >= 8'h10 && word_offset < 8'h10 + 8'(LLID_COUNT)) begin
            address_hit = 1'b1;
            source = SOURCE_WORD;
            word_index = WORD_INDEX_BITS'(word_offset - 8'h10 + 8'(WORD_LLID_VALUE));
          end else if (word_offset >= 8'h18 && word_offset < 8'h18 + 8'(LLID_COUNT)) begin
            address_hit = 1'b1;
            source = SOURCE_WORD;
            word_index = WORD_INDEX_BITS'(word_offset - 8'h18 + 8'(WORD_PAGE_QUOTA));
          end
        end
        2'd1: begin
          if (7'(word_offset[5:0]) < 7'(2 * QUEUE_COUNT)) begin
            address_hit = 1'b1;
            source = SOURCE_WORD;
            word_index = WORD_INDEX_BITS'(word_offset[5:0]) + WORD_INDEX_BITS'(WORD_THRESHOLD);
          end
        end
        2'd2: begin
          if (word_offset[5:0] < 6'(CLIENT_COUNTER_COUNT)) begin
            address_hit = 1'b1;
            source = SOURCE_CLIENT_COUNTER;
          end else if (word_offset[5:0] >= 6'h10 && word_offset[5:0] < 6'h10 + 6'(LINE_COUNTER_COUNT)) begin
            address_hit = 1'b1;
            source = SOURCE_LINE_COUNTER;
            item_index = word_offset[5:0] - 6'h10;
          end
        end
        2'd3: begin
          if (word_offset[5:0] < 6'(QUEUE_COUNT)) begin
            address_hit = 1'b1;
            source = SOURCE_QUEUE_DEPTH;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // shadow registers, one clock gate per word, open in reset as in the handshake
  logic [WORD_COUNT-1:0][31:0] shadow;

  for (genvar word = 0; word < WORD_COUNT; word++) begin : g_shadow
    logic word_clock;

    utx_clock_gate u_gate (
      .clock       (clk_ring),
      .enable      ((write_strobe && source == SOURCE_WORD && word_index == WORD_INDEX_BITS'(word)) || !ring_state_reset_n),
      .scan_enable (scan_enable),
      .gated_clock (word_clock)
    );

    logic [31:0] value;

    always_ff @(posedge word_clock or negedge ring_state_reset_n) begin
      if (!ring_state_reset_n)
        value <= word_reset(word) & word_mask(word);
      else
        value <= write_data & word_mask(word);
    end

    assign shadow[word] = value;
  end

  // commit and snapshot
  logic line_commit_busy;
  logic client_commit_busy;
  logic line_commit_pending;
  logic client_commit_pending;
  logic line_commit_start;
  logic client_commit_start;
  logic line_recommit;
  logic client_recommit;
  logic commit_write;
  logic line_snapshot_busy;
  logic client_snapshot_busy;
  logic snapshot_write;

  assign commit_write = write_strobe && source == SOURCE_COMMIT;
  assign snapshot_write = write_strobe && source == SOURCE_SNAPSHOT;
  assign line_commit_start = !line_commit_busy && (line_commit_pending || line_recommit || (commit_write && write_data[0]));
  assign client_commit_start = !client_commit_busy && (client_commit_pending || client_recommit || (commit_write && write_data[1]));

  // recommit after a destination reset
  // Each flag is set by the destination's reset as seen in the ring domain and starts a commit at
  // the first ring edge after it, when the handshake is idle. A ring reset does not touch it.
  always_ff @(posedge clk_ring or negedge line_reset_ring_n) begin
    if (!line_reset_ring_n)
      line_recommit <= 1'b1;
    else
      line_recommit <= 1'b0;
  end

  always_ff @(posedge clk_ring or negedge client_reset_ring_n) begin
    if (!client_reset_ring_n)
      client_recommit <= 1'b1;
    else
      client_recommit <= 1'b0;
  end

  always_ff @(posedge clk_ring or negedge ring_state_reset_n) begin
    if (!ring_state_reset_n) begin
      line_commit_pending <= 1'b0;
      client_commit_pending <= 1'b0;
    end else begin
      line_commit_pending <= line_commit_busy && (line_commit_pending || (commit_write && write_data[0]));
      client_commit_pending <= client_commit_busy && (client_commit_pending || (commit_write && write_data[1]));
    end
  end

  logic [LINE_CONFIG_BITS-1:0]   line_config_shadow;
  logic [LINE_CONFIG_BITS-1:0]   line_config;
  logic [CLIENT_CONFIG_BITS-1:0] client_config_shadow;
  logic [CLIENT_CONFIG_BITS-1:0] client_config;
  logic [16*LLID_COUNT-1:0]      llid_value_shadow;
  logic [128*LLID_COUNT-1:0]     threshold_shadow;
  logic [7*LLID_COUNT-1:0]       page_quota_shadow;

  for (genvar i = 0; i < LLID_COUNT; i++) begin : g_llid_fields
    assign llid_value_shadow[16*i +: 16] = shadow[WORD_LLID_VALUE + i][15:0];
    assign page_quota_shadow[7*i +: 7] = shadow[WORD_PAGE_QUOTA + i][6:0];
  end

  for (genvar i = 0; i < 2 * QUEUE_COUNT; i++) begin : g_threshold_fields
    assign threshold_shadow[16*i +: 16] = shadow[WORD_THRESHOLD + i][15:0];
  end

  assign line_config_shadow = {
    threshold_shadow,
    llid_value_shadow,
    shadow[WORD_MAC_SA_HIGH][15:0],
    shadow[WORD_MAC_SA_LOW],
    shadow[WORD_SEED_HIGH][25:0],
    shadow[WORD_SEED_LOW],
    shadow[WORD_GRANT_WINDOW],
    shadow[WORD_SYNC_CYCLES][7:0],
    shadow[WORD_CONTROL][0]
  };

  assign client_config_shadow = {page_quota_shadow, shadow[WORD_CONTROL][1]};

  utx_handshake #(
    .WIDTH       (LINE_CONFIG_BITS),
    .FORWARD     (1'b1),
    .RESET_VALUE (line_config_reset())
  ) u_line_commit (
    .request_clock        (clk_ring),
    .request_reset_n      (line_reset_ring_n),
    .request_copy_reset_n (ring_reset_n),
    .request_start        (line_commit_start),
    .request_busy         (line_commit_busy),
    .response_clock       (clk_line),
    .response_reset_n     (line_reset_n),
    .response_taken       (line_config_loaded),
    .scan_enable          (scan_enable),
    .data_in              (line_config_shadow),
    .data_out             (line_config)
  );

  utx_handshake #(
    .WIDTH       (CLIENT_CONFIG_BITS),
    .FORWARD     (1'b1),
    .RESET_VALUE (client_config_reset())
  ) u_client_commit (
    .request_clock        (clk_ring),
    .request_reset_n      (client_reset_ring_n),
    .request_copy_reset_n (ring_reset_n),
    .request_start        (client_commit_start),
    .request_busy         (client_commit_busy),
    .response_clock       (clk_client),
    .response_reset_n     (client_reset_n),
    .response_taken       (client_config_loaded),
    .scan_enable          (scan_enable),
    .data_in              (client_config_shadow),
    .data_out             (client_config)
  );

  assign {cfg_threshold, cfg_llid_value, cfg_mac_sa, cfg_scrambler_seed, cfg_grant_window, cfg_sync_cycles, cfg_line_enable} = line_config;
  assign {cfg_page_quota, cfg_client_enable} = client_config;

  logic [127:0]                     line_snapshot;
  logic [CLIENT_COUNTER_BITS-1:0]   client_snapshot;

  utx_handshake #(
    .WIDTH       (128),
    .FORWARD     (1'b0),
    .RESET_VALUE ('0)
  ) u_line_snapshot (
    .request_clock        (clk_ring),
    .request_reset_n      (line_reset_ring_n),
    .request_copy_reset_n (ring_reset_n),
    .request_start        (snapshot_write && !line_snapshot_busy),
    .request_busy         (line_snapshot_busy),
    .response_clock       (clk_line),
    .response_reset_n     (line_reset_n),
    .response_taken       (),
    .scan_enable          (scan_enable),
    .data_in              (line_counters),
    .data_out             (line_snapshot)
  );

  utx_handshake #(
    .WIDTH       (CLIENT_COUNTER_BITS),
    .FORWARD     (1'b0),
    .RESET_VALUE ('0)
  ) u_client_snapshot (
    .request_clock        (clk_ring),
    .request_reset_n      (client_reset_ring_n),
    .request_copy_reset_n (ring_reset_n),
    .request_start        (snapshot_write && !client_snapshot_busy),
    .request_busy         (client_snapshot_busy),
    .response_clock       (clk_client),
    .response_reset_n     (client_reset_n),
    .response_taken       (),
    .scan_enable          (scan_enable),
    .data_in              (client_counters),
    .data_out             (client_snapshot)
  );

  // read multiplexer
  logic [LINE_COUNTER_COUNT-1:0][15:0]   line_counter_words;
  logic [CLIENT_COUNTER_COUNT-1:0][15:0] client_counter_words;
  logic [QUEUE_COUNT-1:0][5:0]           queue_depth_words;

  assign line_counter_words = line_snapshot;
  assign client_counter_words = client_snapshot[111:0];
  assign queue_depth_words = client_snapshot[CLIENT_COUNTER_BITS-1:112];

  always_comb begin
    read_value = '0;
    unique case (source)
      SOURCE_IDENTITY: read_value = IDENTITY;
      SOURCE_WORD: read_value = shadow[word_index];
      SOURCE_COMMIT: read_value = {28'd0, client_commit_pending, line_commit_pending, client_commit_busy, line_commit_busy};
      SOURCE_SNAPSHOT: read_value = {30'd0, client_snapshot_busy, line_snapshot_busy};
      SOURCE_CLIENT_COUNTER: read_value = {16'd0, client_counter_words[item_index[2:0]]};
      SOURCE_LINE_COUNTER: read_value = {16'd0, line_counter_words[item_index[2:0]]};
      SOURCE_QUEUE_DEPTH: read_value = {26'd0, queue_depth_words[item_index[4:0]]};
      default: read_value = '0;
    endcase
  end

endmodule
