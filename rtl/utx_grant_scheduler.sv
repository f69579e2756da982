// Grant scheduler
//
// Grants from the downstream receiver are checked against the local MPCP time and queued. For
// each queued grant in turn the fit turns the length into a block budget and walks the granted
// LLID's descriptor rings, two descriptors per cycle, planning frames into the plan FIFO. When the
// local time reaches the start of the oldest fitted grant the burst is started two cycles ahead,
// and the REPORT values are taken from the line copy of the queues at that edge. A grant dropped
// at its start edge leaves the grant queue once its fit is complete, so that the next grant is
// decided at its own start edge; its planned frames are purged from the plan FIFO later, and a
// burst that starts meanwhile reads its own frames past them.
module utx_grant_scheduler
  import utx_pkg::*;
#(
  parameter int LLID_COUNT = 4
) (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_enable,

  // downstream receiver link
  input  logic [31:0] dsr_mpcp_time,
  input  logic dsr_gate_valid,
  input  logic [31:0] dsr_gate_start,
  input  logic [15:0] dsr_gate_length,
  input  logic [2:0] dsr_gate_llid,
  input  logic dsr_gate_force_report,
  output logic dsr_gate_ready,
  output logic dsr_fit_done,

  // readiness
  input  logic line_config_loaded,
  input  logic client_ready_line,
  output logic line_ready,
  output logic line_flush,

  // configuration
  input  logic cfg_line_enable,
  input  logic [7:0] cfg_sync_cycles,
  input  logic [31:0] cfg_grant_window,
  input  logic [32*4*LLID_COUNT-1:0] cfg_threshold,

  // client to line FIFO, read side
  input  logic client_fifo_empty,
  input  logic [17:0] client_fifo_data,
  output logic client_fifo_pop,

  // page links to the frame reader
  output logic link_write,
  output logic [5:0] link_page,
  output logic [5:0] link_next,

  // descriptor SRAM read ports
  output logic descriptor_read_enable,
  output logic [7:0] descriptor_even_address,
  output logic [7:0] descriptor_odd_address,
  input  logic [31:0] descriptor_even_data,
  input  logic [31:0] descriptor_odd_data,

  // plan FIFO head
  output logic plan_valid,
  output logic plan_report,
  output logic [4:0] plan_queue,
  output logic [2:0] plan_llid,
  output logic [5:0] plan_page,
  output logic [10:0] plan_length,
  output logic plan_last,
  input  logic plan_pop,
  output logic plan_purge,
  output logic purge_report,
  output logic [4:0] purge_queue,
  output logic [5:0] purge_page,
  output logic [10:0] purge_length,

  // burst control
  output logic burst_start,
  output logic [7:0] burst_sync_cycles,
  output logic [15:0] burst_data_blocks,
  input  logic burst_done,
  output logic [31:0] report_timestamp,
  output logic [127:0] report_values,

  // counters
  input  logic frame_sent,
  input  logic [6:0] elastic_high_water,
  output logic [127:0] line_status
);

  localparam int QUEUE_COUNT = 4 * LLID_COUNT;
  localparam int RING_DEPTH = ring_depth(LLID_COUNT);
  localparam int SLOT_BITS = $clog2(RING_DEPTH);
  localparam int POINTER_BITS = SLOT_BITS + 1;
  localparam int INDEX_BITS = SLOT_BITS - 1;
  localparam int QUEUE_BITS = $clog2(QUEUE_COUNT);
  localparam int PLAN_WIDTH = 23;
  localparam int PURGE_GAP = 20;
  localparam int PLAN_BITS = $clog2(PLAN_DEPTH);

  localparam logic [1:0] FIT_IDLE = 2'd0;
  localparam logic [1:0] FIT_RUN = 2'd1;
  localparam logic [1:0] FIT_FINISH = 2'd2;

  // Input registers

  logic [31:0] time_now;
  logic gate_valid_in;
  logic gate_ready_previous;
  logic [31:0] gate_start_in;
  logic [15:0] gate_length_in;
  logic [2:0] gate_llid_in;
  logic gate_report_in;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      time_now <= '0;
      gate_valid_in <= 1'b0;
      gate_ready_previous <= 1'b0;
      gate_start_in <= '0;
      gate_length_in <= '0;
      gate_llid_in <= '0;
      gate_report_in <= 1'b0;
    end else begin
      time_now <= dsr_mpcp_time;
      gate_valid_in <= dsr_gate_valid;
      gate_ready_previous <= dsr_gate_ready;
      gate_start_in <= dsr_gate_start;
      gate_length_in <= dsr_gate_length;
      gate_llid_in <= dsr_gate_llid;
      gate_report_in <= dsr_gate_force_report;
    end
  end

  logic gate_taken;
  assign gate_taken = gate_valid_in && gate_ready_previous;

  // MPCP phase

  logic [31:0] time_previous;
  logic [2:0] phase_previous;
  logic time_changed;
  logic [2:0] phase_now;
  logic two_steps_ahead;

  assign time_changed = time_now != time_previous;
  assign phase_now = !time_changed ? 3'd4 : (phase_previous == 3'd0) ? 3'd4 : phase_previous - 3'd1;
  assign two_steps_ahead = phase_now >= 3'd2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      time_previous <= '0;
      phase_previous <= '0;
    end else begin
      time_previous <= time_now;
      phase_previous <= phase_now;
    end
  end

  // Readiness and flush

  logic [7:0] sync_effective;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_ready <= 1'b0;
      line_flush <= 1'b0;
      sync_effective <= 8'(MIN_SYNC_CYCLES);
    end else begin
      line_ready <= line_config_loaded;
      line_flush <= !client_ready_line;
      sync_effective <= (cfg_sync_cycles < 8'(MIN_SYNC_CYCLES)) ? 8'(MIN_SYNC_CYCLES) : cfg_sync_cycles;
    end
  end

  // Grant queue state, declared here for the checks

  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [1:0] fit_pointer;
  logic [2:0] unfitted_count;
  logic [31:0] entry_start [4];
  logic [2:0] entry_llid [4];
  logic entry_report [4];
  logic [7:0] entry_sync [4];
  logic [17:0] entry_budget [4];
  logic [14:0] entry_blocks [4];
  logic [3:0] entry_budget_valid;
  logic [3:0] entry_fitted;
  logic [3:0] entry_dropped;

  logic [PLAN_BITS:0] entry_plan_first [4];

  logic burst_on;
  logic retire_head;

  // plan FIFO: write index, skip to a started grant's first entry, purge and free
  logic [PLAN_BITS:0] plan_write_index;
  logic plan_skip;
  logic [PLAN_BITS:0] plan_skip_index;
  logic plan_oldest_valid;
  logic [PLAN_WIDTH-1:0] plan_oldest;
  logic plan_behind;
  logic purge_oldest;
  logic purge_head;
  logic plan_free;

  // Acceptance, stage 1

  logic check_valid;
  logic check_range_ok;
  logic [31:0] check_lead;
  logic [31:0] check_end;
  logic [31:0] check_start;
  logic [2:0] check_llid;
  logic check_report;
  logic [7:0] check_sync;
  logic [16:0] check_scaled;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= gate_taken && !line_flush;
    end
  end

  always_ff @(posedge clock) begin
    check_range_ok <= cfg_line_enable && (32'(gate_llid_in) < LLID_COUNT) && (gate_length_in != 16'd0);
    check_lead <= gate_start_in - time_now;
    check_end <= gate_start_in + 32'(gate_length_in);
    check_start <= gate_start_in;
    check_llid <= gate_llid_in;
    check_report <= gate_report_in;
    check_sync <= sync_effective;
    check_scaled <= 17'(gate_length_in) + 17'(gate_length_in[15:2]);
  end

  // Acceptance, stage 2: checks in the order of the specification

  logic [31:0] last_end;
  logic last_valid;
  logic [31:0] overlap_difference;
  logic lead_short;
  logic lead_beyond_window;
  logic fail_range;
  logic fail_late;
  logic fail_overlap;
  logic accept;

  assign overlap_difference = check_start - last_end;
  assign lead_short = check_lead[31] || ((check_lead[30:6] == '0) && (check_lead[5:0] < 6'(MIN_GRANT_LEAD_TQ)));
  assign lead_beyond_window = check_lead > cfg_grant_window;
  assign last_valid = (queue_count != 3'd0) || burst_start || burst_on;

  assign fail_range = check_valid && (!check_range_ok || (!lead_short && lead_beyond_window));
  assign fail_late = check_valid && check_range_ok && lead_short;
  assign fail_overlap = check_valid && check_range_ok && !lead_short && !lead_beyond_window &&
                        last_valid && overlap_difference[31];
  assign accept = check_valid && !fail_range && !fail_late && !fail_overlap;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_end <= '0;
    end else if (accept) begin
      last_end <= check_end;
    end
  end

  // Budget pipeline: C, then D = 27 n + max(0, r - 4) with n = floor(F / 31), F = 2 C - 1

  logic budget2_valid;
  logic [1:0] budget2_index;
  logic signed [17:0] budget2_cycles;

  logic budget3_valid;
  logic [1:0] budget3_index;
  logic budget3_positive;
  logic [21:0] budget3_partial;
  logic [17:0] budget3_slots;

  logic budget4_valid;
  logic [1:0] budget4_index;
  logic budget4_positive;
  logic [13:0] budget4_codewords;
  logic [17:0] budget4_slots;

  logic budget5_valid;
  logic [1:0] budget5_index;
  logic budget5_positive;
  logic [4:0] budget5_remainder;
  logic [17:0] budget5_reduced;

  logic budget6_valid;
  logic [1:0] budget6_index;
  logic [17:0] budget6_blocks;

  logic [32:0] budget_product;
  logic [2:0] budget_trim;

  assign budget_product = 33'(budget3_partial) + {budget3_partial, 10'd0};
  assign budget_trim = (budget5_remainder > 5'd4) ? 3'd4 : budget5_remainder[2:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      budget2_valid <= 1'b0;
      budget3_valid <= 1'b0;
      budget4_valid <= 1'b0;
      budget5_valid <= 1'b0;
      budget6_valid <= 1'b0;
    end else begin
      budget2_valid <= accept && !line_flush;
      budget3_valid <= budget2_valid && !line_flush;
      budget4_valid <= budget3_valid && !line_flush;
      budget5_valid <= budget4_valid && !line_flush;
      budget6_valid <= budget5_valid && !line_flush;
    end
  end

  always_ff @(posedge clock) begin
    budget2_index <= queue_tail;
    budget2_cycles <= $signed({1'b0, check_scaled}) - $signed({9'd0, check_sync}) - 18'sd1;

    budget3_index <= budget2_index;
    budget3_positive <= budget2_cycles > 18'sd0;
    budget3_partial <= 22'(budget2_cycles[16:0]) + {budget2_cycles[16:0], 5'd0};
    budget3_slots <= {budget2_cycles[16:0], 1'b0} - 18'd1;

    budget4_index <= budget3_index;
    budget4_positive <= budget3_positive;
    budget4_codewords <= budget_product[32:19];
    budget4_slots <= budget3_slots;

    budget5_index <= budget4_index;
    budget5_positive <= budget4_positive;
    budget5_remainder <= budget4_slots[4:0] + budget4_codewords[4:0];
    budget5_reduced <= budget4_slots - 18'({budget4_codewords, 2'd0});

    budget6_index <= budget5_index;
    budget6_blocks <= budget5_positive ? budget5_reduced - 18'(budget_trim) : 18'd0;
  end

  // Grant slots and dsr_gate_ready. A take at the coming edge is assumed whenever ready is high.

  logic [2:0] slots_used;
  logic release_slot_drop;
  logic [2:0] slots_next;
  logic [2:0] slots_claimed;

  assign release_slot_drop = check_valid && !accept;
  assign slots_next = slots_used + 3'(gate_taken) - 3'(release_slot_drop) - 3'(retire_head);
  assign slots_claimed = slots_next + 3'(dsr_gate_ready);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slots_used <= '0;
      dsr_gate_ready <= 1'b0;
    end else if (line_flush) begin
      slots_used <= '0;
      dsr_gate_ready <= 1'b0;
    end else begin
      slots_used <= slots_next;
      dsr_gate_ready <= line_ready && client_ready_line && (slots_claimed < 3'(GRANT_QUEUE_DEPTH));
    end
  end

  // Grant queue

  logic fit_finish;
  logic [14:0] fit_blocks;
  logic mark_dropped;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      fit_pointer <= '0;
      unfitted_count <= '0;
      entry_budget_valid <= '0;
      entry_fitted <= '0;
      entry_dropped <= '0;
    end else if (line_flush) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      fit_pointer <= '0;
      unfitted_count <= '0;
      entry_budget_valid <= '0;
      entry_fitted <= '0;
      entry_dropped <= '0;
    end else begin
      if (accept) begin
        queue_tail <= queue_tail + 2'd1;
        entry_budget_valid[queue_tail] <= 1'b0;
        entry_fitted[queue_tail] <= 1'b0;
        entry_dropped[queue_tail] <= 1'b0;
      end
      if (budget6_valid) begin
        entry_budget_valid[budget6_index] <= 1'b1;
      end
      if (fit_finish) begin
        entry_fitted[fit_pointer] <= 1'b1;
        fit_pointer <= fit_pointer + 2'd1;
      end
      if (mark_dropped) begin
        entry_dropped[queue_head] <= 1'b1;
      end
      if (retire_head) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(accept) - 3'(retire_head);
      unfitted_count <= unfitted_count + 3'(accept) - 3'(fit_finish);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_grant_entry
    logic grant_clock;
    logic budget_clock;
    logic blocks_clock;

    utx_clock_gate u_grant_gate (
      .clock(clock),
      .enable(accept && (queue_tail == 2'(i))),
      .scan_enable(scan_enable),
      .gated_clock(grant_clock)
    );

    utx_clock_gate u_budget_gate (
      .clock(clock),
      .enable(budget6_valid && (budget6_index == 2'(i))),
      .scan_enable(scan_enable),
      .gated_clock(budget_clock)
    );

    utx_clock_gate u_blocks_gate (
      .clock(clock),
      .enable(fit_finish && (fit_pointer == 2'(i))),
      .scan_enable(scan_enable),
      .gated_clock(blocks_clock)
    );

    logic [31:0] start_value;
    logic [2:0] llid_value;
    logic report_value;
    logic [7:0] sync_value;
    logic [17:0] budget_value;
    logic [14:0] blocks_value;

    always_ff @(posedge grant_clock) begin
      start_value <= check_start;
      llid_value <= check_llid;
      report_value <= check_report;
      sync_value <= check_sync;
    end

    always_ff @(posedge budget_clock) begin
      budget_value <= budget6_blocks;
    end

    always_ff @(posedge blocks_clock) begin
      blocks_value <= fit_blocks;
    end

    assign entry_start[i] = start_value;
    assign entry_llid[i] = llid_value;
    assign entry_report[i] = report_value;
    assign entry_sync[i] = sync_value;
    assign entry_budget[i] = budget_value;
    assign entry_blocks[i] = blocks_value;
  end

  // Client to line FIFO: links forwarded, publications into the line copy of the queues

  logic publish_valid;
  logic [4:0] publish_queue;
  logic [10:0] publish_length;
  logic publish_apply;
  logic [4:0] publish_apply_queue;
  logic [6:0] publish_apply_half;

  assign client_fifo_pop = !client_fifo_empty;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      link_write <= 1'b0;
      publish_valid <= 1'b0;
      publish_apply <= 1'b0;
    end else begin
      link_write <= client_fifo_pop && !client_fifo_data[17] && !line_flush;
      publish_valid <= client_fifo_pop && client_fifo_data[17] && !line_flush;
      publish_apply <= publish_valid && !line_flush;
    end
  end

  always_ff @(posedge clock) begin
    link_page <= client_fifo_data[11:6];
    link_next <= client_fifo_data[5:0];
    publish_queue <= client_fifo_data[15:11];
    publish_length <= client_fifo_data[10:0];
    publish_apply_queue <= publish_queue;
    publish_apply_half <= publish_length[10:4] + 7'd2 + 7'(publish_length[3:2] == 2'b11);
  end

  // Line copy of the queues. Backlog counts half blocks, since every frame cost is even.

  logic [POINTER_BITS-1:0] published [QUEUE_COUNT];
  logic [POINTER_BITS-1:0] planned [QUEUE_COUNT];
  logic [12:0] backlog [QUEUE_COUNT];

  logic write_valid;
  logic write_report;
  logic write_take_first;
  logic write_take_second;
  logic [4:0] write_queue;
  logic [PLAN_WIDTH-1:0] write_first_data;
  logic [PLAN_WIDTH-1:0] write_second_data;
  logic [7:0] write_half;

  // one adder per queue: the change for a queue hit by both is formed once
  logic [12:0] backlog_both;
  logic [12:0] backlog_less;

  assign backlog_both = 13'(publish_apply_half) - 13'(write_half);
  assign backlog_less = 13'd0 - 13'(write_half);

  for (genvar q = 0; q < QUEUE_COUNT; q++) begin : g_queue_copy
    logic publish_hit;
    logic plan_hit;
    logic [12:0] backlog_change;

    assign publish_hit = publish_apply && (publish_apply_queue == 5'(q));
    assign plan_hit = write_valid && !write_report && (write_queue == 5'(q));
    assign backlog_change = (publish_hit && plan_hit) ? backlog_both :
                            publish_hit ? 13'(publish_apply_half) :
                            plan_hit ? backlog_less : 13'd0;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        published[q] <= '0;
        planned[q] <= '0;
        backlog[q] <= '0;
      end else if (line_flush) begin
        published[q] <= '0;
        planned[q] <= '0;
        backlog[q] <= '0;
      end else begin
        if (publish_hit) begin
          published[q] <= published[q] + 1'b1;
        end
        if (plan_hit) begin
          planned[q] <= planned[q] + POINTER_BITS'({write_take_first, write_take_second} == 2'b11 ? 2 : 1);
        end
        backlog[q] <= backlog[q] + backlog_change;
      end
    end
  end

  // Fit engine

  logic [1:0] fit_state;
  logic [2:0] fit_llid;
  logic [2:0] start_llid;
  logic budget_loaded;
  logic budget_arriving;
  logic load_budget;
  logic [17:0] load_budget_blocks;
  logic fit_last_decision;
  logic pipeline_clear;
  logic [16:0] budget_half;
  logic [16:0] remaining_half;
  logic [6:0] plan_reserved;
  logic [SLOT_BITS-1:0] generator_slot [4];
  logic [POINTER_BITS-1:0] generator_count [4];
  logic [3:0] priority_stopped;
  logic budget_exhausted;

  logic [3:0] stop_feedback;
  logic [3:0] generator_live;
  logic generator_issue;
  logic [1:0] generator_priority;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [POINTER_BITS-1:0] issue_count;
  logic [4:0] issue_queue;
  logic [INDEX_BITS-1:0] issue_odd_index;
  logic [INDEX_BITS-1:0] issue_even_index;

  // read pipeline tags: address cycle, SRAM cycle, capture cycle
  logic [2:0] tag_valid;
  logic [2:0] tag_second;
  logic [2:0] tag_first_odd;
  logic [1:0] tag_priority [3];

  logic [31:0] descriptor_even_captured;
  logic [31:0] descriptor_odd_captured;

  logic cost_valid;
  logic cost_second;
  logic [1:0] cost_priority;
  logic [6:0] cost_half_first;
  logic [7:0] cost_half_pair;
  logic [5:0] cost_page_first;
  logic [10:0] cost_length_first;
  logic [5:0] cost_page_second;
  logic [10:0] cost_length_second;

  logic report_take;
  logic decide_alive;
  logic decide_first;
  logic decide_second;
  logic decide_stop;
  logic [1:0] decide_count;
  logic [16:0] remaining_next;

  assign budget_exhausted = remaining_half < 17'(REPORT_BLOCKS / 2);

  // generator: highest live priority, two ring slots per cycle
  for (genvar p = 0; p < 4; p++) begin : g_live
    assign generator_live[p] = (generator_count[p] != '0) && !priority_stopped[p] && !stop_feedback[p];
  end

  // reads may start before the budget is loaded, since their decisions come four cycles later
  assign generator_issue = (fit_state == FIT_RUN) && (generator_live != 4'd0) && (!budget_loaded || !budget_exhausted);
  assign generator_priority = generator_live[3] ? 2'd3 : generator_live[2] ? 2'd2 : generator_live[1] ? 2'd1 : 2'd0;
  assign issue_slot = generator_slot[generator_priority];
  assign issue_count = generator_count[generator_priority];
  assign issue_queue = 5'({fit_llid, generator_priority});
  assign issue_odd_index = issue_slot[SLOT_BITS-1:1];
  assign issue_even_index = issue_slot[SLOT_BITS-1:1] + INDEX_BITS'(issue_slot[0]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      descriptor_read_enable <= 1'b0;
      tag_valid <= '0;
    end else begin
      descriptor_read_enable <= generator_issue && !line_flush;
      tag_valid <= {tag_valid[1:0], generator_issue && !line_flush};
      if (pipeline_clear) begin
        tag_valid <= '0;
      end
    end
  end

  always_ff @(posedge clock) begin
    descriptor_odd_address <= 8'({issue_queue, issue_odd_index});
    descriptor_even_address <= 8'({issue_queue, issue_even_index});
    tag_second <= {tag_second[1:0], issue_count > POINTER_BITS'(1)};
    tag_first_odd <= {tag_first_odd[1:0], issue_slot[0]};
    tag_priority[0] <= generator_priority;
    tag_priority[1] <= tag_priority[0];
    tag_priority[2] <= tag_priority[1];
  end

  // capture registers next to the descriptor SRAMs: half a cycle, nothing else on the path
  always_ff @(posedge clock) begin
    descriptor_even_captured <= descriptor_even_data;
    descriptor_odd_captured <= descriptor_odd_data;
  end

  // frame costs in half blocks: (L + 36) / 16
  logic [31:0] first_descriptor;
  logic [31:0] second_descriptor;
  logic [6:0] first_half;
  logic [6:0] second_half;

  assign first_descriptor = tag_first_odd[2] ? descriptor_odd_captured : descriptor_even_captured;
  assign second_descriptor = tag_first_odd[2] ? descriptor_even_captured : descriptor_odd_captured;
  assign first_half = first_descriptor[10:4] + 7'd2 + 7'(first_descriptor[3:2] == 2'b11);
  assign second_half = second_descriptor[10:4] + 7'd2 + 7'(second_descriptor[3:2] == 2'b11);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= tag_valid[2] && !pipeline_clear;
    end
  end

  always_ff @(posedge clock) begin
    cost_second <= tag_second[2];
    cost_priority <= tag_priority[2];
    cost_half_first <= first_half;
    cost_half_pair <= 8'(first_half) + 8'(second_half);
    cost_page_first <= first_descriptor[16:11];
    cost_length_first <= first_descriptor[10:0];
    cost_page_second <= second_descriptor[16:11];
    cost_length_second <= second_descriptor[10:0];
  end

  // decision: frames of a priority are taken until the first that does not fit
  assign decide_alive = cost_valid && !priority_stopped[cost_priority] && !budget_exhausted;
  assign decide_first = decide_alive && (remaining_half >= 17'(cost_half_first)) && (plan_reserved < 7'd64);
  assign decide_second = decide_first && cost_second && (remaining_half >= 17'(cost_half_pair)) &&
                         (plan_reserved < 7'd63);
  assign decide_stop = decide_alive && (!decide_first || (cost_second && !decide_second));
  assign decide_count = {1'b0, decide_first} + {1'b0, decide_second};
  assign remaining_next = decide_second ? remaining_half - 17'(cost_half_pair) :
                          decide_first ? remaining_half - 17'(cost_half_first) : remaining_half;

  for (genvar p = 0; p < 4; p++) begin : g_stop
    assign stop_feedback[p] = decide_stop && (cost_priority == 2'(p));
  end

  // The budget of a grant that has just been accepted arrives while the first reads are in flight,
  // so it is taken from the budget pipeline directly.
  assign budget_arriving = budget6_valid && (budget6_index == fit_pointer);
  assign load_budget = (fit_state == FIT_RUN) && !budget_loaded && (entry_budget_valid[fit_pointer] || budget_arriving);
  assign load_budget_blocks = entry_budget_valid[fit_pointer] ? entry_budget[fit_pointer] : budget6_blocks;
  assign report_take = entry_report[fit_pointer] && (load_budget_blocks[17:1] >= 17'(REPORT_BLOCKS / 2)) &&
                       (plan_reserved < 7'd64);
  assign fit_last_decision = (fit_state == FIT_RUN) && budget_loaded &&
                             (budget_exhausted || (!generator_issue && (tag_valid == 3'd0)));
  assign fit_finish = (fit_state == FIT_FINISH);
  assign pipeline_clear = line_flush || fit_finish;
  assign fit_blocks = 15'({budget_half - remaining_half, 1'b0});
  assign start_llid = entry_llid[fit_pointer];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fit_state <= FIT_IDLE;
      fit_llid <= '0;
      budget_loaded <= 1'b0;
      budget_half <= '0;
      remaining_half <= '0;
      priority_stopped <= '0;
      write_valid <= 1'b0;
      write_report <= 1'b0;
      write_take_first <= 1'b0;
      write_take_second <= 1'b0;
      dsr_fit_done <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        generator_slot[p] <= '0;
        generator_count[p] <= '0;
      end
    end else if (line_flush) begin
      fit_state <= FIT_IDLE;
      budget_loaded <= 1'b0;
      priority_stopped <= '0;
      write_valid <= 1'b0;
      write_report <= 1'b0;
      write_take_first <= 1'b0;
      write_take_second <= 1'b0;
      dsr_fit_done <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        generator_count[p] <= '0;
      end
    end else begin
      write_valid <= 1'b0;
      write_report <= 1'b0;
      write_take_first <= 1'b0;
      write_take_second <= 1'b0;
      dsr_fit_done <= 1'b0;

      case (fit_state)
        FIT_IDLE: begin
          if (unfitted_count != 3'd0) begin
            fit_llid <= start_llid;
            for (int p = 0; p < 4; p++) begin
              generator_slot[p] <= planned[QUEUE_BITS'({start_llid, 2'(p)})][SLOT_BITS-1:0];
              generator_count[p] <= published[QUEUE_BITS'({start_llid, 2'(p)})] - planned[QUEUE_BITS'({start_llid, 2'(p)})];
            end
            priority_stopped <= '0;
            budget_loaded <= 1'b0;
            fit_state <= FIT_RUN;
          end
        end

        FIT_RUN: begin
          if (generator_issue) begin
            generator_slot[generator_priority] <= issue_slot + SLOT_BITS'(2);
            generator_count[generator_priority] <= issue_count - ((issue_count > POINTER_BITS'(1)) ? POINTER_BITS'(2) : POINTER_BITS'(1));
          end
          priority_stopped <= priority_stopped | stop_feedback;
          if (load_budget) begin
            budget_loaded <= 1'b1;
            budget_half <= load_budget_blocks[17:1];
            remaining_half <= load_budget_blocks[17:1] - (report_take ? 17'(REPORT_BLOCKS / 2) : 17'd0);
            write_valid <= report_take;
            write_report <= report_take;
          end else begin
            remaining_half <= remaining_next;
            write_valid <= decide_first;
            write_take_first <= decide_first;
            write_take_second <= decide_second;
          end
          if (fit_last_decision) begin
            fit_state <= FIT_FINISH;
          end
        end

        default: begin
          dsr_fit_done <= 1'b1;
          fit_state <= FIT_IDLE;
        end
      endcase
    end
  end

  // the plan FIFO index of a grant's first entry, where its burst starts reading
  always_ff @(posedge clock) begin
    if ((fit_state == FIT_IDLE) && (unfitted_count != 3'd0)) begin
      entry_plan_first[fit_pointer] <= plan_write_index;
    end
  end

  always_ff @(posedge clock) begin
    write_queue <= 5'({fit_llid, cost_priority});
    write_half <= decide_second ? cost_half_pair : 8'(cost_half_first);
    write_first_data <= {1'b0, 5'({fit_llid, cost_priority}), cost_page_first, cost_length_first};
    write_second_data <= {1'b0, 5'({fit_llid, cost_priority}), cost_page_second, cost_length_second};
    if (load_budget) begin
      write_first_data <= {1'b1, 5'({fit_llid, 2'd0}), 6'd0, 11'(REPORT_BYTES)};
    end
  end

  // Plan FIFO

  logic plan_fifo_pop;
  logic [PLAN_WIDTH-1:0] plan_head;

  assign plan_fifo_pop = plan_pop || purge_head;

  utx_plan_fifo #(
    .WIDTH(PLAN_WIDTH),
    .DEPTH(PLAN_DEPTH)
  ) u_plan_fifo (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(scan_enable),
    .clear(line_flush),
    .write_first(write_valid && (write_take_first || write_report)),
    .write_first_data(write_first_data),
    .write_second(write_valid && write_take_second),
    .write_second_data(write_second_data),
    .mark_last(fit_finish && (fit_blocks != 15'd0)),
    .write_index(plan_write_index),
    .head_valid(plan_valid),
    .head_data(plan_head),
    .head_last(plan_last),
    .pop(plan_fifo_pop),
    .skip(plan_skip),
    .skip_index(plan_skip_index),
    .oldest_valid(plan_oldest_valid),
    .oldest_data(plan_oldest),
    .behind(plan_behind),
    .purge_oldest(purge_oldest),
    .free(plan_free)
  );

  assign plan_report = plan_head[22];
  assign plan_queue = plan_head[21:17];
  assign plan_llid = plan_head[21:19];
  assign plan_page = plan_head[16:11];
  assign plan_length = plan_head[10:0];

  // room is reserved at the decision and given back when the entry is popped or purged, which frees
  // an entry of the plan FIFO at once
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      plan_reserved <= '0;
    end else if (line_flush) begin
      plan_reserved <= '0;
    end else begin
      plan_reserved <= plan_reserved + 7'(decide_count) + 7'(load_budget && report_take) -
                       7'(plan_free);
    end
  end

  // Burst start, decided two cycles ahead from the captured time and the phase

  logic [31:0] head_start_less_one;
  logic [31:0] head_start_less_two;
  logic head_compare_valid;
  logic [31:0] due_difference_one;
  logic [31:0] due_difference_two;
  logic head_due;
  logic head_fitted;
  logic head_dropped;
  logic [14:0] head_blocks;
  logic burst_ends_in_time;
  logic start_burst;
  logic drop_overlap;
  logic purge_token;
  logic purge_ready;
  logic [6:0] purge_segments;
  logic [4:0] purge_wait;
  logic [2:0] burst_llid;
  logic [PLAN_BITS:0] burst_plan_first;

  assign due_difference_one = time_now - head_start_less_one;
  assign due_difference_two = time_now - head_start_less_two;
  assign head_due = head_compare_valid && (two_steps_ahead ? !due_difference_two[31] : !due_difference_one[31]);
  assign head_fitted = entry_fitted[queue_head];
  assign head_dropped = entry_dropped[queue_head];
  assign head_blocks = entry_blocks[queue_head];
  assign burst_ends_in_time = (!burst_on || burst_done) && !burst_start;

  assign start_burst = head_due && !head_dropped && head_fitted && (head_blocks != 15'd0) && burst_ends_in_time;
  assign drop_overlap = head_due && !head_dropped && head_fitted && (head_blocks != 15'd0) && !burst_ends_in_time;
  assign mark_dropped = head_due && !head_dropped && !head_fitted;

  // A grant leaves the queue once it is decided and its fit is complete: started, dropped or empty.
  // A dropped grant with planned frames leaves a segment in the plan FIFO to be purged.
  assign retire_head = !line_flush && head_compare_valid && head_fitted && (head_due || head_dropped);
  assign purge_token = retire_head && !start_burst && (head_blocks != 15'd0);

  // Purge, one entry every PURGE_GAP + 1 cycles and never while a burst is on: first the entries
  // that a burst's skip passed over, then the segments of dropped grants at the head. A burst
  // that starts skips the head past every segment still counted, so the count starts again.
  assign purge_ready = !line_flush && !burst_on && !burst_start && !start_burst && (purge_wait == 5'd0);
  assign purge_oldest = purge_ready && plan_oldest_valid;
  assign purge_head = purge_ready && !plan_behind && (purge_segments != 7'd0) && plan_valid;
  assign plan_purge = purge_oldest || purge_head;
  assign purge_report = purge_oldest ? plan_oldest[22] : plan_report;
  assign purge_queue = purge_oldest ? plan_oldest[21:17] : plan_queue;
  assign purge_page = purge_oldest ? plan_oldest[16:11] : plan_page;
  assign purge_length = purge_oldest ? plan_oldest[10:0] : plan_length;
  assign plan_skip = burst_start;
  assign plan_skip_index = burst_plan_first;

  // The compare follows the head as it advances, so that a grant that starts right after a retired
  // one is decided in the next cycle. A grant taken in the retiring cycle is not written yet and
  // waits one cycle more.
  logic [1:0] next_head;
  logic [31:0] current_start;
  logic [31:0] next_start;

  assign next_head = queue_head + 2'd1;
  assign current_start = entry_start[queue_head];
  assign next_start = entry_start[next_head];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head_compare_valid <= 1'b0;
    end else begin
      head_compare_valid <= !line_flush && (retire_head ? (queue_count > 3'd1) : (queue_count != 3'd0));
    end
  end

  always_ff @(posedge clock) begin
    head_start_less_one <= retire_head ? next_start - 32'd1 : current_start - 32'd1;
    head_start_less_two <= retire_head ? next_start - 32'd2 : current_start - 32'd2;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      burst_start <= 1'b0;
      burst_on <= 1'b0;
      purge_wait <= '0;
      purge_segments <= '0;
    end else begin
      if (line_flush) begin
        purge_segments <= '0;
      end else if (burst_start) begin
        purge_segments <= 7'(purge_token);
      end else begin
        purge_segments <= purge_segments + 7'(purge_token) - 7'(purge_head && plan_last);
      end
      burst_start <= start_burst && !line_flush;
      if (burst_start) begin
        burst_on <= 1'b1;
      end else if (burst_done) begin
        burst_on <= 1'b0;
      end
      if (plan_purge) begin
        purge_wait <= 5'(PURGE_GAP);
      end else if (purge_wait != 5'd0) begin
        purge_wait <= purge_wait - 5'd1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      burst_sync_cycles <= 8'(MIN_SYNC_CYCLES);
      burst_data_blocks <= '0;
      report_timestamp <= '0;
      burst_llid <= '0;
      burst_plan_first <= '0;
    end else if (start_burst) begin
      burst_plan_first <= entry_plan_first[queue_head];
      burst_sync_cycles <= entry_sync[queue_head];
      burst_data_blocks <= 16'(head_blocks);
      report_timestamp <= entry_start[queue_head];
      burst_llid <= entry_llid[queue_head];
    end
  end

  // REPORT values: backlog taken at the burst's first edge, ceil(2B/5) one queue per cycle

  logic [12:0] report_backlog [4];
  logic [2:0] report_feed;
  logic divide1_valid;
  logic [1:0] divide1_index;
  logic [15:0] divide1_value;
  logic [17:0] divide1_triple;
  logic divide2_valid;
  logic [1:0] divide2_index;
  logic [15:0] divide2_value;
  logic [21:0] divide2_partial;
  logic divide3_valid;
  logic [1:0] divide3_index;
  logic [15:0] divide3_value;
  logic [29:0] divide3_partial;
  logic divide4_valid;
  logic [1:0] divide4_index;
  logic [15:0] divide4_quotient;
  logic [31:0] divide_product;
  logic [31:0] report_thresholds;
  logic [31:0] next_thresholds;
  logic [1:0] report_index;

  assign report_index = 2'(3'd4 - report_feed);
  assign divide_product = {divide3_partial, 2'd0} + 32'(divide3_value);
  assign next_thresholds = cfg_threshold[32 * {burst_llid, divide3_index} +: 32];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      report_feed <= '0;
      divide1_valid <= 1'b0;
      divide2_valid <= 1'b0;
      divide3_valid <= 1'b0;
      divide4_valid <= 1'b0;
      report_values <= '0;
    end else begin
      if (burst_start) begin
        report_feed <= 3'd4;
      end else if (report_feed != 3'd0) begin
        report_feed <= report_feed - 3'd1;
      end
      divide1_valid <= report_feed != 3'd0;
      divide2_valid <= divide1_valid;
      divide3_valid <= divide2_valid;
      divide4_valid <= divide3_valid;
      // Constant slices: Yosys writes a stored variable part-select with a negative base, which
      // the mutant simulation then reads as zero.
      if (divide4_valid) begin
        for (int p = 0; p < 4; p++) begin
          if (divide4_index == 2'(p)) begin
            report_values[16 * p +: 16] <=
              (report_thresholds[15:0] < divide4_quotient) ? report_thresholds[15:0] : divide4_quotient;
            report_values[64 + 16 * p +: 16] <=
              (report_thresholds[31:16] < divide4_quotient) ? report_thresholds[31:16] : divide4_quotient;
          end
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (burst_start) begin
      for (int p = 0; p < 4; p++) begin
        report_backlog[p] <= backlog[QUEUE_BITS'({burst_llid, 2'(p)})];
      end
    end
    // x = 2B + 4 = 4 (backlog + 1); floor(x / 5) = (x * 52429) >> 18 for x below 2^16
    divide1_index <= report_index;
    divide1_value <= {1'b0, report_backlog[report_index], 2'd0} + 16'd4;
    divide1_triple <= 18'({1'b0, report_backlog[report_index], 2'd0} + 16'd4) +
                      {1'b0, report_backlog[report_index], 2'd0, 1'b0} + 18'd8;
    divide2_index <= divide1_index;
    divide2_value <= divide1_value;
    divide2_partial <= 22'(divide1_triple) + {divide1_triple, 4'd0};
    divide3_index <= divide2_index;
    divide3_value <= divide2_value;
    divide3_partial <= 30'(divide2_partial) + {divide2_partial, 8'd0};
    divide4_index <= divide3_index;
    divide4_quotient <= 16'(divide_product[31:18]);
    // the queue's two thresholds, selected a stage ahead of the compare
    report_thresholds <= next_thresholds;
  end

  // Counters

  logic [15:0] count_accepted;
  logic [15:0] count_late;
  logic [15:0] count_range;
  logic [15:0] count_overlap;
  logic [15:0] count_empty;
  logic [15:0] count_bursts;
  logic [15:0] count_frames;
  logic event_accepted;
  logic [1:0] event_late;
  logic event_range;
  logic [1:0] event_overlap;
  logic event_empty;
  logic event_burst;
  logic event_frame;

  function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [1:0] step);
    logic [16:0] sum;
    sum = 17'(count) + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      event_accepted <= 1'b0;
      event_late <= '0;
      event_range <= 1'b0;
      event_overlap <= '0;
      event_empty <= 1'b0;
      event_burst <= 1'b0;
      event_frame <= 1'b0;
      count_accepted <= '0;
      count_late <= '0;
      count_range <= '0;
      count_overlap <= '0;
      count_empty <= '0;
      count_bursts <= '0;
      count_frames <= '0;
    end else begin
      event_accepted <= accept && !line_flush;
      event_late <= 2'(fail_late) + 2'(head_due && !head_dropped && !head_fitted && !line_flush);
      event_range <= fail_range;
      event_overlap <= 2'(fail_overlap) + 2'(drop_overlap && !line_flush);
      event_empty <= fit_finish && (fit_blocks == 15'd0);
      event_burst <= burst_on && burst_done;
      event_frame <= frame_sent;
      count_accepted <= saturate_add(count_accepted, 2'(event_accepted));
      count_late <= saturate_add(count_late, event_late);
      count_range <= saturate_add(count_range, 2'(event_range));
      count_overlap <= saturate_add(count_overlap, event_overlap);
      count_empty <= saturate_add(count_empty, 2'(event_empty));
      count_bursts <= saturate_add(count_bursts, 2'(event_burst));
      count_frames <= saturate_add(count_frames, 2'(event_frame));
    end
  end

  assign line_status = {9'd0, elastic_high_water, count_frames, count_bursts, count_empty, count_overlap,
                        count_range, count_late, count_accepted};

  // Invariants

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(start_burst && !head_fitted));
      assert (!(cost_valid && !budget_loaded));
      assert (queue_count <= 3'(GRANT_QUEUE_DEPTH));
      assert (!(accept && (queue_count == 3'(GRANT_QUEUE_DEPTH)) && !retire_head));
      assert (!(purge_head && plan_pop));
    end
  end

endmodule
