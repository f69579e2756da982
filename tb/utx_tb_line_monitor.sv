`timescale 1ns/1ps

// Watches the DSR link and the SerDes port. It predicts every grant's acceptance, matches each
// burst to its grant, checks the burst from its blocks up to its frames, and hands the frames to
// the scoreboard in the package.
module utx_tb_line_monitor
  import utx_tb_pkg::*;
(
  input logic clk_line,
  input logic rst_line_n,
  input logic rst_client_n,
  input logic [131:0] serdes_txd,
  input logic laser_en,
  input logic [31:0] dsr_mpcp_time,
  input logic dsr_gate_valid,
  input logic [31:0] dsr_gate_start,
  input logic [15:0] dsr_gate_length,
  input logic [2:0] dsr_gate_llid,
  input logic dsr_gate_force_report,
  input logic dsr_gate_ready,
  input logic dsr_fit_done,
  input longint mpcp_fifths
);

  localparam int IDLE = 0;
  localparam int IN_BURST = 1;

  int edge_index = 0;
  logic [31:0] last_time_value = 0;
  longint last_fifths = 0;
  realtime last_edge_time = 0;
  int last_step_edge = -100;

  int state = IDLE;
  int head = 0;
  int fit_next = 0;
  int burst_grant = -1;
  int burst_cycle = 0;
  int burst_limit = 0;
  bit burst_flush = 0;
  int burst_sync = 40;
  bit [57:0] burst_seed;
  logic [65:0] burst_blocks [$];
  int fall_check_grant = -1;
  int flush_fit_edge = -1;
  int line_reset_edge = -100;
  int client_reset_edge = -100;
  bit checks_on = 1;

  // last accepted grant, for the overlap check
  int last_accepted = -1;
  bit trace = 0;

  // grant takes, for the checks of dsr_gate_ready
  int take_edges [$];
  int take_grants [$];
  bit ready_before = 0;
  int line_release_edge = -100;
  int client_release_edge = -100;
  int last_burst_end_edge = -100;

  // last rise and fall of laser_en, with the time of that edge in fifths of a TQ
  bit laser_was_high = 0;
  int rise_edge = -1;
  longint rise_fifths = 0;
  int fall_edge = -1;
  longint fall_fifths = 0;

  initial
    trace = $test$plusargs("trace");

  function automatic bit grant_active(int g, logic [31:0] now);
    if (g < 0 || grants[g].canceled)
      return 0;
    if (grants[g].start_edge >= 0 && grants[g].burst_blocks < 0)
      return 1;
    if (grants[g].start_edge < 0 && !grants[g].empty && $signed(grants[g].start - now) > 0)
      return 1;
    return 0;
  endfunction

  // acceptance, checked in the specification's order
  function automatic void take_grant(int k, logic [31:0] now, longint fifths);
    int distance;
    grant_t g;
    distance = $signed(dsr_gate_start - now);
    if (!line_enable || dsr_gate_llid >= LLIDS || dsr_gate_length == 0) begin
      grants_range++;
      return;
    end
    if (distance < FIT_LEAD) begin
      grants_late++;
      return;
    end
    if (longint'(distance) > longint'(grant_window)) begin
      grants_range++;
      return;
    end
    if (grant_active(last_accepted, now) && $signed(dsr_gate_start - (grants[last_accepted].start + 32'(grants[last_accepted].length))) < 0) begin
      grants_overlap++;
      return;
    end
    grants_accepted++;
    g.start = dsr_gate_start;
    g.length = dsr_gate_length;
    g.llid = dsr_gate_llid;
    g.force_report = dsr_gate_force_report;
    g.sync = sync_cycles();
    g.start_fifths = 5 * ((fifths / 5) + distance);
    g.taken_edge = k;
    g.taken_time = $realtime;
    g.fit_edge = -1;
    g.fit_time = 0;
    g.due_edge = -1;
    g.due_fifths = 0;
    g.start_edge = -1;
    g.start_time = 0;
    g.data_capacity = grant_data_blocks(dsr_gate_length, sync_cycles());
    g.burst_blocks = -1;
    g.empty = 0;
    g.canceled = 0;
    g.dropped = 0;
    g.due_in_burst = 0;
    g.leave_edge = -1;
    g.stepped = 0;
    g.edge_fifths = 0;
    g.burst_cycles = 0;
    g.sync_seen = 0;
    g.unchecked_fit = !checks_on || (k - line_reset_edge < 400) || (k - client_reset_edge < 400);
    g.has_report = 0;
    grants.push_back(g);
    for (int q = 0; q < QUEUES; q++)
      for (int s = 0; s < 2; s++)
        report_threshold.push_back(threshold[q][s]);
    last_accepted = grants.size() - 1;
    if (trace)
      $display("%0t grant %0d taken at edge %0d: LLID %0d start %h length %0d report %0d time %h, D %0d", $realtime, last_accepted, k,
               g.llid, g.start, g.length, g.force_report, now, g.data_capacity);
  endfunction

  function automatic void fit_done(int j);
    while (fit_next < grants.size() && grants[fit_next].canceled && grants[fit_next].fit_edge < 0 && (flush_fit_edge < 0 || j > flush_fit_edge))
      fit_next++;
    if (fit_next >= grants.size()) begin
      fail($sformatf("dsr_fit_done at edge %0d with no accepted grant waiting for its fit", j));
      return;
    end
    grants[fit_next].fit_edge = j;
    if (trace)
      $display("%0t fit of grant %0d done at edge %0d", $realtime, fit_next, j);
    grants[fit_next].fit_time = last_edge_time;
    if (j - grants[fit_next].taken_edge > FIT_CYCLES)
      fail($sformatf("fit of grant %0d took %0d cycles", fit_next, j - grants[fit_next].taken_edge));
    if (j - grants[fit_next].taken_edge > grant_fit_worst)
      grant_fit_worst = j - grants[fit_next].taken_edge;
    if (grants[fit_next].due_edge >= 0 && grants[fit_next].due_edge <= j && !grants[fit_next].canceled && !grants[fit_next].dropped)
      fail($sformatf("fit of grant %0d done at edge %0d, after its start edge %0d", fit_next, j, grants[fit_next].due_edge));
    fit_next++;
  endfunction

  function automatic void skip_canceled();
    while (head < grants.size() && grants[head].canceled)
      head++;
  endfunction

  function automatic int rise_tolerance(int g);
    return grants[g].stepped ? 2 : 0;
  endfunction

  function automatic void start_burst(int j, int g);
    state = IN_BURST;
    burst_grant = g;
    burst_cycle = 0;
    burst_blocks.delete();
    burst_flush = 0;
    burst_sync = sync_cycles();
    burst_seed = scrambler_seed;
    burst_limit = 100000;
    if (g >= 0) begin
      // the sync pattern committed when the grant was taken, which its fit used
      burst_sync = grants[g].sync;
      grants[g].start_edge = j;
      grants[g].start_time = last_edge_time;
      grants[g].edge_fifths = mpcp_fifths_at_start;
      grants[g].leave_edge = j;
      burst_limit = (5 * grants[g].length) / 4 + 4;
      if (grants[g].fit_edge < 0)
        fail($sformatf("burst of grant %0d started at edge %0d before its fit was done", g, j));
      if (mpcp_fifths_at_start < grants[g].start_fifths)
        fail($sformatf("laser_en rose at edge %0d before the start time of grant %0d", j, g));
      head = g + 1;
    end
    bursts_sent++;
    if (trace)
      $display("%0t burst of grant %0d starts at edge %0d", $realtime, g, j);
  endfunction

  longint mpcp_fifths_at_start;

  function automatic void finish_burst(int j);
    bit [7:0] data [$];
    int lengths [$];
    int llids [$];
    int data_blocks;
    int sync_delay;
    int bad_cycles;
    bit cut;
    int offset;
    int id;
    int last_priority;
    bit first_frame;
    string name;
    int g;
    g = burst_grant;
    last_burst_end_edge = j;
    name = $sformatf("burst of grant %0d at edge %0d", g, (g >= 0) ? grants[g].start_edge : -1);
    decode_burst(name, burst_blocks, burst_sync, burst_seed, burst_flush, data, lengths, llids, data_blocks, sync_delay, bad_cycles, cut);
    burst_bubbles += bad_cycles;
    burst_cycles += burst_blocks.size() / 2;
    if (sync_delay > laser_to_sync_worst)
      laser_to_sync_worst = sync_delay;
    if (sync_delay != 0)
      fail($sformatf("%s: first sync-pattern block %0d cycles after laser_en rose", name, sync_delay));
    if (g < 0)
      return;
    grants[g].burst_blocks = data_blocks;
    grants[g].burst_cycles = burst_blocks.size() / 2;
    grants[g].sync_seen = 0;
    while (grants[g].sync_seen < grants[g].burst_cycles && burst_blocks[2 * grants[g].sync_seen] == SYNC_BLOCK)
      grants[g].sync_seen++;
    check_grant_end(g, name);
    if (g == model_grant)
      check_model_words(name);
    if (trace)
      $display("%0t burst of grant %0d ends: %0d cycles, %0d data blocks, %0d frames", $realtime, g, burst_blocks.size() / 2, data_blocks, lengths.size());
    if (data_blocks > grants[g].data_capacity)
      fail($sformatf("%s: %0d data blocks, more than the %0d that grant length %0d allows", name, data_blocks, grants[g].data_capacity, grants[g].length));
    if (data_blocks % 2 != 0)
      fail($sformatf("%s: odd data block count %0d", name, data_blocks));

    // frames
    offset = 0;
    last_priority = 3;
    first_frame = 1;
    foreach (lengths[f]) begin
      bit [7:0] bytes [$];
      for (int b = 0; b < lengths[f]; b++)
        bytes.push_back(data[offset + b]);
      offset += lengths[f];
      if (lengths[f] == 60 && bytes[0] == 8'h01 && bytes[1] == 8'h80 && bytes[2] == 8'hC2 && bytes[12] == 8'h88 && bytes[13] == 8'h08)
        check_report(g, bytes, llids[f], first_frame);
      else
        check_data_frame(g, bytes, llids[f], last_priority);
      first_frame = 0;
    end
    if (grants[g].force_report && !grants[g].has_report && !cut)
      fail($sformatf("%s: the grant asked for a REPORT and the burst has none", name));
    if (cut)
      frames_cut++;
  endfunction

  // The end-of-burst delimiter goes out in the first half of the last cycle and laser_en falls at
  // the edge after it. Both must come by the grant's end, start plus length.
  function automatic void check_grant_end(int g, string name);
    longint grant_end;
    longint delimiter_end;
    longint laser_off;
    if (last_step_edge >= grants[g].taken_edge - 1)
      return;
    grant_end = grants[g].start_fifths + 5 * longint'(grants[g].length);
    delimiter_end = grants[g].edge_fifths + 4 * longint'(grants[g].burst_cycles) - 2;
    laser_off = grants[g].edge_fifths + 4 * longint'(grants[g].burst_cycles);
    if (delimiter_end > grant_end)
      fail($sformatf("%s: the end-of-burst delimiter ends %0d fifths of a TQ after the grant's end (start %h, length %0d, %0d cycles)",
                     name, delimiter_end - grant_end, grants[g].start, grants[g].length, grants[g].burst_cycles));
    else if (laser_off > grant_end)
      fail($sformatf("%s: laser_en falls %0d fifths of a TQ after the grant's end (start %h, length %0d, %0d cycles)",
                     name, laser_off - grant_end, grants[g].start, grants[g].length, grants[g].burst_cycles));
    if (grant_end - laser_off < grant_end_margin)
      grant_end_margin = grant_end - laser_off;
  endfunction

  function automatic void check_model_words(string name);
    int differ;
    int first_differ;
    logic [131:0] word;
    differ = 0;
    first_differ = -1;
    if (burst_blocks.size() / 2 != model_words.size())
      fail($sformatf("%s: %0d cycles, the reference model's burst has %0d", name, burst_blocks.size() / 2, model_words.size()));
    for (int c = 0; c < burst_blocks.size() / 2 && c < model_words.size(); c++) begin
      word = {burst_blocks[2 * c + 1], burst_blocks[2 * c]};
      if (word != model_words[c]) begin
        differ++;
        if (first_differ < 0)
          first_differ = c;
      end
    end
    if (differ > 0)
      fail($sformatf("%s: %0d of %0d cycles differ from the reference model's burst, the first at cycle %0d: %h, expected %h",
                     name, differ, model_words.size(), first_differ,
                     {burst_blocks[2 * first_differ + 1], burst_blocks[2 * first_differ]}, model_words[first_differ]));
    $display("reference burst: %0d cycles compared, %0d differ", model_words.size(), differ);
    model_grant = -1;
  endfunction

  function automatic void check_report(int g, bit [7:0] bytes [$], int llid, bit first_frame);
    bit [7:0] expected [60];
    int value;
    expected = '{default: 0};
    expected[0] = 8'h01;
    expected[1] = 8'h80;
    expected[2] = 8'hC2;
    expected[3] = 8'h00;
    expected[4] = 8'h00;
    expected[5] = 8'h01;
    for (int i = 0; i < 6; i++)
      expected[6 + i] = mac_sa[47 - 8 * i -: 8];
    expected[12] = 8'h88;
    expected[13] = 8'h08;
    expected[14] = 8'h00;
    expected[15] = 8'h03;
    for (int i = 0; i < 4; i++)
      expected[16 + i] = grants[g].start[31 - 8 * i -: 8];
    expected[20] = 2;
    expected[21] = 8'h0F;
    expected[30] = 8'h0F;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 2; k++) begin
        value = {bytes[22 + 9 * k + 2 * p], bytes[23 + 9 * k + 2 * p]};
        grants[g].report_values[p][k] = value;
        expected[22 + 9 * k + 2 * p] = bytes[22 + 9 * k + 2 * p];
        expected[23 + 9 * k + 2 * p] = bytes[23 + 9 * k + 2 * p];
      end
    for (int i = 0; i < 60; i++)
      if (bytes[i] != expected[i]) begin
        fail($sformatf("REPORT of grant %0d: byte %0d is %h, expected %h", g, i, bytes[i], expected[i]));
        break;
      end
    if (!grants[g].force_report)
      fail($sformatf("burst of grant %0d carries a REPORT that the grant did not ask for", g));
    if (!first_frame)
      fail($sformatf("REPORT of grant %0d is not the first frame of its burst", g));
    if (llid != llid_value[grants[g].llid])
      fail($sformatf("REPORT of grant %0d has LLID %h in its preamble, expected %h", g, llid, llid_value[grants[g].llid]));
    grants[g].report_llid = llid;
    for (int i = 0; i < 6; i++)
      grants[g].report_source[47 - 8 * i -: 8] = bytes[6 + i];
    grants[g].has_report = 1;
    reports_sent++;
  endfunction

  function automatic void check_data_frame(int g, bit [7:0] bytes [$], int llid, ref int last_priority);
    int id;
    int seq;
    id = (custom_bytes.size() > 0) ? custom_frame_id(bytes, grants[g].llid) : -1;
    if (id < 0) begin
      if (bytes.size() < 9 || bytes[0] != 8'hA5) begin
        fail($sformatf("burst of grant %0d carries a frame of %0d bytes without the bench's marker", g, bytes.size()));
        return;
      end
      id = {bytes[1], bytes[2], bytes[3]};
      if (id >= frames.size()) begin
        fail($sformatf("burst of grant %0d carries unknown frame id %0d", g, id));
        return;
      end
    end
    if (frames[id].length != bytes.size())
      fail($sformatf("frame %0d sent with %0d bytes, the DMA sent %0d", id, bytes.size(), frames[id].length));
    else
      for (int i = 0; i < bytes.size(); i++)
        if (bytes[i] != frame_content(id, i)) begin
          fail($sformatf("frame %0d byte %0d is %h, the DMA sent %h", id, i, bytes[i], frame_content(id, i)));
          break;
        end
    if (frames[id].llid < 8 && llid != llid_value[frames[id].llid & 7])
      fail($sformatf("frame %0d of LLID index %0d has LLID %h in its preamble, expected %h", id, frames[id].llid, llid, llid_value[frames[id].llid & 7]));
    if (frames[id].priority_level > last_priority)
      fail($sformatf("burst of grant %0d: frame %0d of priority %0d follows priority %0d", g, id, frames[id].priority_level, last_priority));
    last_priority = frames[id].priority_level;
    grants[g].frame_ids.push_back(id);
    frame_seen(id, g, grants[g].llid, grants[g].start_time);
    frames_sent++;
  endfunction

  // A grant whose start edge came before its fit was done (late) or while a burst was on (overlap)
  // is dropped, and the frames that its fit planned are discarded. With no frame planned, a grant
  // that met a burst is only empty.
  function automatic void drop_grant(int g, int j, bit overlap);
    int planned [$];
    int blocks;
    realtime fit_end;
    fit_end = (grants[g].fit_edge >= 0) ? grants[g].fit_time : grants[g].taken_time + FIT_CYCLES * (last_edge_time - last_previous_edge_time);
    if (!predict_plan(g, fit_end, planned, blocks))
      fail($sformatf("grant %0d dropped at edge %0d: a frame came too close to its fit to tell what it planned", g, j));
    grants[g].dropped = 1;
    grants[g].burst_blocks = 0;
    grants[g].leave_edge = j + PURGE_GAP * (planned.size() + 3);
    if (overlap && blocks == 0) begin
      grants[g].dropped = 0;
      grants[g].empty = 1;
      grants[g].leave_edge = j;
      grants_empty++;
    end
    else if (overlap)
      grants_overlap++;
    else begin
      grants_late++;
      if (blocks == 0)
        grants_empty++;
    end
    foreach (planned[i]) begin
      frames[planned[i]].expect_fate = EXPECT_DISCARDED;
      frames[planned[i]].grant = g;
    end
    dropped_frames += planned.size();
    if (trace)
      $display("%0t grant %0d dropped at edge %0d (%s), %0d frames of %0d blocks discarded", $realtime, g, j, overlap ? "overlap" : "late", planned.size(), blocks);
    if (head == g)
      head++;
  endfunction

  int flush_canceled [$];

  // The burst start is decided two edges ahead, and the line domain sees a client reset only through
  // the ready flag's synchronizer, so a grant cancelled by a client reset may still start a burst
  // within a few edges. The flush then ends it early.
  function automatic int flush_started_grant(int j, logic [31:0] now);
    if (j - client_reset_edge > 6)
      return -1;
    foreach (flush_canceled[i])
      if (grants[flush_canceled[i]].start_edge < 0 && $signed(now - grants[flush_canceled[i]].start) >= 0)
        return flush_canceled[i];
    return -1;
  endfunction

  // outputs launched at edge j, with the time captured at that edge
  function automatic void launched(int j, logic [31:0] now, longint fifths, logic laser, logic [131:0] txd);
    skip_canceled();
    if (head < grants.size() && grants[head].due_edge < 0 && $signed(now - grants[head].start) >= 0) begin
      grants[head].due_edge = j;
      grants[head].due_fifths = fifths;
      grants[head].stepped = (j - last_step_edge <= 4);
      grants[head].due_in_burst = (state == IN_BURST) || (j - last_burst_end_edge <= 1 + rise_tolerance(head));
      // only a step of the local time can bring a start edge before the fit is done
      if (grants[head].fit_edge < 0) begin
        if (grants[head].stepped)
          drop_grant(head, j, 0);
        else
          fail($sformatf("grant %0d reached its start edge %0d before its fit was done", head, j));
      end
    end

    if (laser && !laser_was_high) begin
      rise_edge = j;
      rise_fifths = fifths;
    end
    if (!laser && laser_was_high) begin
      fall_edge = j;
      fall_fifths = fifths;
    end
    laser_was_high = laser;

    // the burst before ended on the cycle before: laser_en must fall now unless a burst starts
    // a forward step of the local time during the burst moves the grant's end closer
    if (fall_check_grant >= 0) begin
      if (fifths > 5 * (grants[fall_check_grant].start_fifths / 5 + grants[fall_check_grant].length) && last_step_edge < grants[fall_check_grant].start_edge)
        fail($sformatf("laser_en of grant %0d still high after the end of the grant", fall_check_grant));
      fall_check_grant = -1;
    end

    if (state == IDLE) begin
      if (laser) begin
        mpcp_fifths_at_start = fifths;
        if (head < grants.size() && grants[head].due_edge >= 0 && j <= grants[head].due_edge + rise_tolerance(head))
          start_burst(j, head);
        else if (flush_started_grant(j, now) >= 0) begin
          start_burst(j, flush_started_grant(j, now));
          burst_flush = 1;
          grants[burst_grant].unchecked_fit = 1;
        end
        else if (head > 0 && grants[head - 1].empty && grants[head - 1].start_edge < 0 && !grants[head - 1].canceled
                 && grants[head - 1].due_edge > line_reset_edge) begin
          // A late burst is taken as the burst of the last grant found empty, so that its frames still
          // reach the scoreboard and the counters still agree.
          fail($sformatf("laser_en rose at edge %0d with no accepted grant starting (time %h): grant %0d, start %h, was due at edge %0d and had no burst there",
                         j, now, head - 1, grants[head - 1].start, grants[head - 1].due_edge));
          grants[head - 1].empty = 0;
          grants_empty--;
          start_burst(j, head - 1);
        end
        else begin
          fail($sformatf("laser_en rose at edge %0d with no accepted grant starting (time %h)", j, now));
          start_burst(j, -1);
        end
      end
      else begin
        if (txd != 0)
          fail($sformatf("serdes_txd is %h outside a burst", txd));
        if (head < grants.size() && grants[head].due_edge >= 0 && j >= grants[head].due_edge + rise_tolerance(head)) begin
          if (grants[head].due_in_burst)
            drop_grant(head, j, 1);
          else begin
            grants[head].empty = 1;
            grants[head].burst_blocks = 0;
            grants[head].leave_edge = j;
            grants_empty++;
            head++;
          end
        end
      end
    end
    if (state == IN_BURST) begin
      if (!laser) begin
        fail($sformatf("laser_en fell at edge %0d before the end-of-burst delimiter (cycle %0d, sync %0d, last cycle %h %h)", j, burst_cycle, burst_sync,
                       burst_blocks[burst_blocks.size() - 1], burst_blocks[burst_blocks.size() - 2]));
        if (burst_grant >= 0)
          grants[burst_grant].burst_blocks = 0;
        state = IDLE;
        return;
      end
      burst_blocks.push_back(txd[65:0]);
      burst_blocks.push_back(txd[131:66]);
      burst_cycle++;
      if (burst_cycle > burst_sync && txd[65:0] == END_BLOCK && txd[131:66] == 0) begin
        finish_burst(j);
        fall_check_grant = burst_grant;
        state = IDLE;
      end
      else if (burst_cycle > burst_limit) begin
        fail($sformatf("burst of grant %0d runs past %0d cycles without an end-of-burst delimiter", burst_grant, burst_limit));
        if (burst_grant >= 0)
          grants[burst_grant].burst_blocks = 0;
        state = IDLE;
      end
    end
  endfunction

  always @(posedge clk_line) begin
    int accepted_before;
    edge_index <= edge_index + 1;
    if (rst_line_n) begin
      if ($signed(dsr_mpcp_time - last_time_value) > 1 || $signed(dsr_mpcp_time - last_time_value) < 0)
        last_step_edge = edge_index;
      if (!dsr_gate_ready && !ready_excused(edge_index))
        fail($sformatf("dsr_gate_ready low at edge %0d outside reset and flush, with %0d grants in the queue (edges since line release %0d, client release %0d)", edge_index, queue_occupancy(edge_index), edge_index - line_release_edge, edge_index - client_release_edge));
      if (dsr_gate_valid && dsr_gate_ready) begin
        if (queued_ahead(dsr_mpcp_time) >= GRANT_QUEUE)
          fail($sformatf("grant taken at edge %0d while the grant queue held %0d grants", edge_index, queued_ahead(dsr_mpcp_time)));
        accepted_before = grants.size();
        take_grant(edge_index, dsr_mpcp_time, mpcp_fifths);
        take_edges.push_back(edge_index);
        take_grants.push_back((grants.size() > accepted_before) ? grants.size() - 1 : -1);
      end
      if (dsr_fit_done)
        fit_done(edge_index - 1);
      launched(edge_index - 1, last_time_value, last_fifths, laser_en, serdes_txd);
      if (flush_fit_edge >= 0 && edge_index - 1 > flush_fit_edge)
        flush_fit_edge = -1;
    end
    else begin
      if (laser_en || serdes_txd != 0)
        fail("laser_en or serdes_txd not zero in line reset");
      if (dsr_gate_ready)
        fail("dsr_gate_ready high in line reset");
      if (dsr_fit_done)
        fail("dsr_fit_done high in line reset");
    end
    last_time_value = dsr_mpcp_time;
    last_fifths = mpcp_fifths;
    last_previous_edge_time = last_edge_time;
    last_edge_time = $realtime;
    ready_before = rst_line_n && dsr_gate_ready;
  end

  // dsr_gate_ready is low only in reset, during a flush and while the grant queue is full. The
  // ready sampled at edge k leaves its register at edge k - 1, before the block can know of a take at
  // that edge, so a take possible there counts as a fifth grant. A grant counts from its take until
  // the edge its burst starts or it is found empty, and READY_LAG edges longer for the pipeline.
  realtime last_previous_edge_time = 0;

  function automatic int queue_occupancy(int k);
    int count;
    int g;
    count = 0;
    while (take_edges.size() > 0 && take_edges[0] < k - 200 && (take_grants[0] < 0 || (grants[take_grants[0]].leave_edge >= 0 && grants[take_grants[0]].leave_edge < k - 200) || grants[take_grants[0]].canceled)) begin
      void'(take_edges.pop_front());
      void'(take_grants.pop_front());
    end
    foreach (take_edges[i]) begin
      if (take_edges[i] > k - 2)
        continue;
      g = take_grants[i];
      if (g < 0) begin
        if (take_edges[i] >= k - 1 - READY_LAG)
          count++;
      end
      else if (!grants[g].canceled && (grants[g].leave_edge < 0 || grants[g].leave_edge >= k - 1 - READY_LAG))
        count++;
    end
    return count;
  endfunction

  function automatic bit ready_excused(int k);
    if (k - line_release_edge < LINE_READY_EDGES)
      return 1;
    if (!rst_client_n || (client_release_edge >= client_reset_edge && k - client_release_edge < FLUSH_EDGES) || client_release_edge < client_reset_edge)
      return 1;
    return queue_occupancy(k) + (ready_before ? 1 : 0) >= GRANT_QUEUE;
  endfunction

  // accepted grants still waiting, leaving out those whose start edge is two edges away or less
  function automatic int queued_ahead(logic [31:0] now);
    int count;
    count = 0;
    foreach (grants[g])
      if (!grants[g].canceled && !grants[g].dropped && !grants[g].empty && grants[g].leave_edge < 0 && grants[g].due_edge < 0 && $signed(grants[g].start - now) > 2)
        count++;
    return count;
  endfunction

  always @(posedge rst_line_n)
    line_release_edge = edge_index;

  always @(posedge rst_client_n)
    client_release_edge = edge_index;

  // a line reset clears the grant queue, the plan and the burst at once
  always @(negedge rst_line_n) begin
    #0.5;
    if (laser_en || serdes_txd != 0)
      fail("laser_en or serdes_txd did not clear at once in line reset");
    if (state == IN_BURST && burst_grant >= 0) begin
      grants[burst_grant].burst_blocks = 0;
      grants[burst_grant].unchecked_fit = 1;
    end
    state = IDLE;
    burst_blocks.delete();
    fall_check_grant = -1;
    laser_was_high = 0;
    foreach (grants[g])
      if (grants[g].start_edge < 0 && !grants[g].empty && !grants[g].dropped)
        grants[g].canceled = 1;
    head = grants.size();
    fit_next = grants.size();
    last_accepted = -1;
    line_reset_edge = edge_index;
    grants_accepted = 0;
    grants_late = 0;
    grants_range = 0;
    grants_overlap = 0;
    grants_empty = 0;
    grants_empty_unsure = 0;
    bursts_sent = 0;
    frames_sent = 0;
    reports_sent = 0;
  end

  // a client reset flushes the line domain: the burst in flight may end early with an error block,
  // and grants that have not started are dropped
  always @(negedge rst_client_n) begin
    if (state == IN_BURST) begin
      burst_flush = 1;
      if (burst_grant >= 0)
        grants[burst_grant].unchecked_fit = 1;
    end
    flush_canceled.delete();
    foreach (grants[g])
      if (grants[g].start_edge < 0 && !grants[g].empty && !grants[g].canceled && !grants[g].dropped) begin
        grants[g].canceled = 1;
        flush_canceled.push_back(g);
        if (!grants[g].force_report || grants[g].data_capacity < REPORT_COST)
          grants_empty_unsure++;
      end
    flush_fit_edge = edge_index + 8;
    client_reset_edge = edge_index;
  end

endmodule
