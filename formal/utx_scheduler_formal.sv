// Grant scheduler and plan FIFO under free inputs, for the proofs about two mutant survivors
module utx_scheduler_formal (
  input logic [31:0] free_time,
  input logic free_gate_valid,
  input logic [31:0] free_gate_start,
  input logic [15:0] free_gate_length,
  input logic [2:0] free_gate_llid,
  input logic free_gate_report,
  input logic free_config_loaded,
  input logic free_client_ready,
  input logic free_line_enable,
  input logic [7:0] free_sync_cycles,
  input logic [31:0] free_grant_window,
  input logic [255:0] free_threshold,
  input logic free_fifo_empty,
  input logic [17:0] free_fifo_data,
  input logic [31:0] free_even_data,
  input logic [31:0] free_odd_data,
  input logic free_plan_pop,
  input logic free_burst_done,
  input logic free_frame_sent,
  input logic [6:0] free_high_water,
  input logic free_reset_n
);

  // The solver's steps are half line cycles: the clock toggles at every step, so that the latch
  // clock gates of the RTL open and close as in silicon.
  logic clock = 1'b0;

  always @($global_clock)
    clock <= !clock;

  // inputs change only after a rising edge, as they would from registers
  logic reset_n = 1'b0;
  logic [31:0] dsr_mpcp_time;
  logic dsr_gate_valid;
  logic [31:0] dsr_gate_start;
  logic [15:0] dsr_gate_length;
  logic [2:0] dsr_gate_llid;
  logic dsr_gate_force_report;
  logic line_config_loaded;
  logic client_ready_line;
  logic cfg_line_enable;
  logic [7:0] cfg_sync_cycles;
  logic [31:0] cfg_grant_window;
  logic [255:0] cfg_threshold;
  logic client_fifo_empty;
  logic [17:0] client_fifo_data;
  logic [31:0] descriptor_even_data;
  logic [31:0] descriptor_odd_data;
  logic plan_pop_request;
  logic burst_done;
  logic frame_sent;
  logic [6:0] elastic_high_water;

  // The reset is released once and not asserted again. A later reset clears the same registers
  // as the first, and the flush from the client domain is left free.
  always @(posedge clock) begin
    reset_n <= reset_n || free_reset_n;
    dsr_mpcp_time <= free_time;
    dsr_gate_valid <= free_gate_valid;
    dsr_gate_start <= free_gate_start;
    dsr_gate_length <= free_gate_length;
    dsr_gate_llid <= free_gate_llid;
    dsr_gate_force_report <= free_gate_report;
    line_config_loaded <= free_config_loaded;
    client_ready_line <= free_client_ready;
    cfg_line_enable <= free_line_enable;
    cfg_sync_cycles <= free_sync_cycles;
    cfg_grant_window <= free_grant_window;
    cfg_threshold <= free_threshold;
    client_fifo_empty <= free_fifo_empty;
    client_fifo_data <= free_fifo_data;
    descriptor_even_data <= free_even_data;
    descriptor_odd_data <= free_odd_data;
    plan_pop_request <= free_plan_pop;
    burst_done <= free_burst_done;
    frame_sent <= free_frame_sent;
    elastic_high_water <= free_high_water;
  end

  // The MAC framer pops only a valid head, and never in a cycle that purges: it pops only while a
  // burst runs, and a purge waits for the end of the burst.
  logic plan_valid;
  logic plan_pop;
  logic plan_purge;

  assign plan_pop = plan_pop_request && plan_valid && !plan_purge;

  logic dsr_gate_ready;
  logic dsr_fit_done;
  logic line_ready;
  logic line_flush;
  logic client_fifo_pop;
  logic link_write;
  logic [5:0] link_page;
  logic [5:0] link_next;
  logic descriptor_read_enable;
  logic [7:0] descriptor_even_address;
  logic [7:0] descriptor_odd_address;
  logic plan_report;
  logic [4:0] plan_queue;
  logic [2:0] plan_llid;
  logic [5:0] plan_page;
  logic [10:0] plan_length;
  logic plan_last;
  logic burst_start;
  logic [7:0] burst_sync_cycles;
  logic [15:0] burst_data_blocks;
  logic [31:0] report_timestamp;
  logic [127:0] report_values;
  logic [127:0] line_status;

  // LLID_COUNT is 2, as in utx; the sby script sets it when it reads the RTL
  utx_grant_scheduler u_scheduler (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(1'b0),
    .dsr_mpcp_time(dsr_mpcp_time),
    .dsr_gate_valid(dsr_gate_valid),
    .dsr_gate_start(dsr_gate_start),
    .dsr_gate_length(dsr_gate_length),
    .dsr_gate_llid(dsr_gate_llid),
    .dsr_gate_force_report(dsr_gate_force_report),
    .dsr_gate_ready(dsr_gate_ready),
    .dsr_fit_done(dsr_fit_done),
    .line_config_loaded(line_config_loaded),
    .client_ready_line(client_ready_line),
    .line_ready(line_ready),
    .line_flush(line_flush),
    .cfg_line_enable(cfg_line_enable),
    .cfg_sync_cycles(cfg_sync_cycles),
    .cfg_grant_window(cfg_grant_window),
    .cfg_threshold(cfg_threshold),
    .client_fifo_empty(client_fifo_empty),
    .client_fifo_data(client_fifo_data),
    .client_fifo_pop(client_fifo_pop),
    .link_write(link_write),
    .link_page(link_page),
    .link_next(link_next),
    .descriptor_read_enable(descriptor_read_enable),
    .descriptor_even_address(descriptor_even_address),
    .descriptor_odd_address(descriptor_odd_address),
    .descriptor_even_data(descriptor_even_data),
    .descriptor_odd_data(descriptor_odd_data),
    .plan_valid(plan_valid),
    .plan_report(plan_report),
    .plan_queue(plan_queue),
    .plan_llid(plan_llid),
    .plan_page(plan_page),
    .plan_length(plan_length),
    .plan_last(plan_last),
    .plan_pop(plan_pop),
    .plan_purge(plan_purge),
    .purge_report(),
    .purge_queue(),
    .purge_page(),
    .purge_length(),
    .burst_start(burst_start),
    .burst_sync_cycles(burst_sync_cycles),
    .burst_data_blocks(burst_data_blocks),
    .burst_done(burst_done),
    .report_timestamp(report_timestamp),
    .report_values(report_values),
    .frame_sent(frame_sent),
    .elastic_high_water(elastic_high_water),
    .line_status(line_status)
  );

  // Inner signals, joined by the sby script after flattening (connect -set), since Yosys reads no
  // hierarchical names.
  logic [6:0] fifo_write_pointer;
  logic [6:0] fifo_read_pointer;
  logic [6:0] fifo_oldest_pointer;
  logic [6:0] fifo_stored_count;
  logic [6:0] fifo_used_count;
  logic [6:0] fifo_head_pointer;
  logic fifo_write_first;
  logic fifo_write_second;
  logic [6:0] plan_reserved;
  logic write_valid;
  logic write_take_first;
  logic write_take_second;
  logic write_report;
  logic [1:0] fit_state;
  logic [2:0] fit_llid;
  logic [2:0] start_llid;
  logic [1:0] fit_pointer;
  logic [2:0] unfitted_count;
  logic [2:0] queue_count;
  logic [1:0] queue_tail;
  logic [1:0] queue_head;
  logic [3:0] entry_fitted;
  logic [3:0] entry_budget_valid;
  logic budget_loaded;
  logic [2:0] tag_valid;
  logic cost_valid;
  logic budget2_valid;
  logic budget3_valid;
  logic budget4_valid;
  logic budget5_valid;
  logic budget6_valid;
  logic [1:0] budget2_index;
  logic [1:0] budget3_index;
  logic [1:0] budget4_index;
  logic [1:0] budget5_index;
  logic [1:0] budget6_index;
  logic [2:0] slots_used;
  logic gate_ready_previous;
  logic check_valid;
  logic head_compare_valid;

  localparam logic [1:0] FIT_IDLE = 2'd0;
  localparam logic [1:0] FIT_RUN = 2'd1;
  localparam logic [1:0] FIT_FINISH = 2'd2;

  // places counted from the FIFO's oldest stored entry and from the grant queue's head
  logic [5:0] entry_42_place;
  logic [5:0] behind_write_place;
  logic [1:0] grant_place [4];

  assign entry_42_place = 6'd42 - fifo_oldest_pointer[5:0];
  assign behind_write_place = fifo_write_pointer[5:0] - 6'd1 - fifo_oldest_pointer[5:0];

  for (genvar i = 0; i < 4; i++) begin : g_place
    assign grant_place[i] = i[1:0] - queue_head;
  end

  // where the budget of the grant being fitted has got to in the budget pipeline
  logic budget_at_6;
  logic budget_at_5;
  logic budget_at_4;
  logic budget_at_3;
  logic budget_at_2;

  assign budget_at_6 = entry_budget_valid[fit_pointer] || (budget6_valid && (budget6_index == fit_pointer));
  assign budget_at_5 = budget_at_6 || (budget5_valid && (budget5_index == fit_pointer));
  assign budget_at_4 = budget_at_5 || (budget4_valid && (budget4_index == fit_pointer));
  assign budget_at_3 = budget_at_4 || (budget3_valid && (budget3_index == fit_pointer));
  assign budget_at_2 = budget_at_3 || (budget2_valid && (budget2_index == fit_pointer));

  // grants queued and not yet fitted, and where their budgets are
  logic [3:0] live_unfitted;
  logic [3:0] budget_in_pipeline;

  for (genvar i = 0; i < 4; i++) begin : g_budget
    assign live_unfitted[i] = ({1'b0, grant_place[i]} >= fitted_count) && ({1'b0, grant_place[i]} < queue_count);
    assign budget_in_pipeline[i] = (budget2_valid && (budget2_index == i[1:0])) ||
                                   (budget3_valid && (budget3_index == i[1:0])) ||
                                   (budget4_valid && (budget4_index == i[1:0])) ||
                                   (budget5_valid && (budget5_index == i[1:0])) ||
                                   (budget6_valid && (budget6_index == i[1:0]));
  end

  // Counts in explicit widths. Yosys evaluated a size cast inside an equality wider than its
  // operands, which broke the wrap of the queue pointers.
  logic [6:0] fifo_pointer_distance;
  logic [6:0] fifo_used_distance;
  logic [6:0] fifo_boundary;
  logic [6:0] fifo_behind_count;
  logic [6:0] reserved_expected;
  logic [1:0] fit_pointer_expected;
  logic [2:0] fitted_count;
  logic [3:0] slots_promised;

  assign fifo_pointer_distance = fifo_write_pointer - fifo_read_pointer;
  assign fifo_used_distance = fifo_write_pointer - fifo_oldest_pointer;
  assign fifo_boundary = plan_valid ? fifo_head_pointer : fifo_read_pointer;
  assign fifo_behind_count = fifo_boundary - fifo_oldest_pointer;

  // entries on their way into the FIFO, reserved a cycle earlier
  assign reserved_expected = fifo_used_count + {6'd0, write_valid && (write_take_first || write_report)} +
                             {6'd0, write_valid && write_take_second};
  assign fit_pointer_expected = queue_tail - unfitted_count[1:0];
  assign fitted_count = queue_count - unfitted_count;
  assign slots_promised = {1'b0, slots_used} + {3'd0, gate_ready_previous} + {3'd0, dsr_gate_ready};

  always @(posedge clock) begin
    if (reset_n) begin

      // plan FIFO bookkeeping
      assert (fifo_pointer_distance == fifo_stored_count);
      assert (fifo_used_distance == fifo_used_count);
      // from the oldest entry: those passed over, the head, the rest
      assert (fifo_behind_count + {6'd0, plan_valid} + fifo_stored_count == fifo_used_count);
      assert (!plan_valid || (fifo_read_pointer == fifo_head_pointer + 7'd1));
      assert (fifo_used_count <= 7'd64);
      assert (!fifo_write_second || fifo_write_first);
      if (!line_flush) begin
        assert (plan_reserved == reserved_expected);
      end

`ifdef CHECK_ENTRY
      // The survivor writes entry 42 whenever the write pointer stands on it, so that entry must
      // then hold nothing still stored.
      if (fifo_write_pointer[5:0] == 6'd42) begin
        assert ({1'b0, entry_42_place} >= fifo_used_count);
      end
`endif

`ifdef CHECK_ENTRY_WRONG
      // wrong on purpose: the entry just behind the write pointer is often still stored
      assert ({1'b0, behind_write_place} >= fifo_used_count);
`endif

      // grant slots: a grant in the check stage or queued holds a slot, and ready promises one more
      if (!line_flush) begin
        assert (slots_used == queue_count + {2'd0, check_valid});
      end
      assert (slots_promised <= 4'd4);
      assert (!head_compare_valid || (queue_count != 3'd0));

      // grant queue and fit bookkeeping: fitted entries from the head, then unfitted ones
      assert (unfitted_count <= queue_count);
      assert (queue_tail == queue_head + queue_count[1:0]);
      for (int i = 0; i < 4; i++) begin
        if ({1'b0, grant_place[i]} < queue_count) begin
          assert (entry_fitted[i] == ({1'b0, grant_place[i]} < fitted_count));
        end
      end
      assert (fit_pointer == fit_pointer_expected);
      assert ((fit_state == FIT_IDLE) || (unfitted_count != 3'd0));
      assert (fit_state != 2'd3);
      if (fit_state == FIT_RUN) begin
        assert (fit_llid == start_llid);
      end

      // every grant waiting for its fit has its budget on the way or stored, and every budget on the
      // way belongs to such a grant
      if (!line_flush) begin
        for (int i = 0; i < 4; i++) begin
          assert (!live_unfitted[i] || entry_budget_valid[i] || budget_in_pipeline[i]);
        end
        assert (!budget2_valid || live_unfitted[budget2_index]);
        assert (!budget3_valid || live_unfitted[budget3_index]);
        assert (!budget4_valid || live_unfitted[budget4_index]);
        assert (!budget5_valid || live_unfitted[budget5_index]);
        assert (!budget6_valid || live_unfitted[budget6_index]);
      end

      // read pipeline against the budget: a fit reads descriptors before its budget is loaded, and
      // the budget is at least one stage ahead of the first read's decision
      if (fit_state == FIT_IDLE) begin
        assert ((tag_valid == 3'd0) && !cost_valid);
      end
      if (fit_state == FIT_FINISH) begin
        assert (budget_loaded);
      end
      if (!line_flush && (unfitted_count != 3'd0) && (fit_state == FIT_IDLE)) begin
        assert (budget_at_2);
      end
      if (!line_flush && (fit_state == FIT_RUN) && !budget_loaded) begin
        assert (budget_at_3);
        assert (!tag_valid[0] || budget_at_4);
        assert (!tag_valid[1] || budget_at_5);
        assert (!tag_valid[2] || budget_at_6);
        assert (!cost_valid);
      end

`ifdef CHECK_FIT
      // The survivor reloads fit_llid from the entry in FIT_FINISH as well as in FIT_IDLE.
      if ((fit_state == FIT_FINISH) && !line_flush) begin
        assert (fit_llid == start_llid);
      end
`endif

`ifdef COVER_STATES
      // FIT_FINISH with the next grant already waiting is reached. The FIFO's write pointer needs
      // 42 planned frames to reach entry 42, over 80 solver steps, which this run leaves out.
      cover ((fit_state == FIT_FINISH) && (unfitted_count >= 3'd2) && !line_flush);
`endif

`ifdef CHECK_FIT_WRONG
      // wrong on purpose: in FIT_IDLE the next grant may be for another LLID
      if ((fit_state == FIT_IDLE) && (unfitted_count != 3'd0) && !line_flush) begin
        assert (fit_llid == start_llid);
      end
`endif
    end
  end

endmodule
