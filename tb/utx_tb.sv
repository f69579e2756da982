`timescale 1ns/1ps

// Top-level testbench of utx. Each run is chosen with +test=NAME. The bench drives the three
// clocks and resets, the DMA stream, the DSR link and the register ring, and checks everything
// that leaves the block against its own model of the specification.
module utx_tb;
  import utx_tb_pkg::*;

  // clocks
  real line_period = 12.8;
  localparam real CLIENT_PERIOD = 12.0;
  localparam real RING_PERIOD = 40.0;

  logic clk_line = 0;
  logic clk_client = 0;
  logic clk_ring = 0;
  logic rst_line_n = 0;
  logic rst_client_n = 0;
  logic rst_ring_n = 0;

  logic [127:0] s_axis_tdata = 0;
  logic [15:0] s_axis_tkeep = 0;
  logic s_axis_tlast = 0;
  logic [4:0] s_axis_tuser = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;

  logic [31:0] dsr_mpcp_time = 0;
  logic dsr_gate_valid = 0;
  logic [31:0] dsr_gate_start = 0;
  logic [15:0] dsr_gate_length = 0;
  logic [2:0] dsr_gate_llid = 0;
  logic dsr_gate_force_report = 0;
  logic dsr_gate_ready;
  logic dsr_fit_done;

  logic [7:0] ring_in_data = 0;
  logic ring_in_valid = 0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  logic [131:0] serdes_txd;
  logic laser_en;
  logic test_mode = 0;
  logic [7:0] scan_out;

  longint mpcp_fifths = 0;

`ifdef UTX_TB_LLID_COUNT
  utx #(.LLID_COUNT(LLIDS)) dut (
`else
  utx dut (
`endif
    .clk_line(clk_line),
    .clk_client(clk_client),
    .clk_ring(clk_ring),
    .rst_line_n(rst_line_n),
    .rst_client_n(rst_client_n),
    .rst_ring_n(rst_ring_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .dsr_mpcp_time(dsr_mpcp_time),
    .dsr_gate_valid(dsr_gate_valid),
    .dsr_gate_start(dsr_gate_start),
    .dsr_gate_length(dsr_gate_length),
    .dsr_gate_llid(dsr_gate_llid),
    .dsr_gate_force_report(dsr_gate_force_report),
    .dsr_gate_ready(dsr_gate_ready),
    .dsr_fit_done(dsr_fit_done),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .serdes_txd(serdes_txd),
    .laser_en(laser_en),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  utx_tb_line_monitor monitor (
    .clk_line(clk_line),
    .rst_line_n(rst_line_n),
    .rst_client_n(rst_client_n),
    .serdes_txd(serdes_txd),
    .laser_en(laser_en),
    .dsr_mpcp_time(dsr_mpcp_time),
    .dsr_gate_valid(dsr_gate_valid),
    .dsr_gate_start(dsr_gate_start),
    .dsr_gate_length(dsr_gate_length),
    .dsr_gate_llid(dsr_gate_llid),
    .dsr_gate_force_report(dsr_gate_force_report),
    .dsr_gate_ready(dsr_gate_ready),
    .dsr_fit_done(dsr_fit_done),
    .mpcp_fifths(mpcp_fifths)
  );

  string test_name = "workload";
  int seed = 1;

  // clock generators, unrelated phases
  initial begin
    #0.7;
    forever #(line_period / 2) clk_line = ~clk_line;
  end

  initial begin
    #3.1;
    forever #(CLIENT_PERIOD / 2) clk_client = ~clk_client;
  end

  // A ring reset can be asserted in the time step of a chosen rising edge of clk_ring, just before
  // the edge or just after it, and ring_reset_edges counts the rising edges still to come. Within one
  // time step Verilator orders events by its own regions, so the bench lets a few rounds of
  // nonblocking updates pass between the two events. The reset reaches the registers through the
  // reset synchronizer, and the gated clocks follow the ring clock a round later.
  localparam int SETTLE_ROUNDS = 6;
  int ring_reset_edges = 0;
  bit ring_reset_before_edge = 0;
  bit settle_request = 0;
  bit settle_done = 0;

  always @(settle_request)
    settle_done <= settle_request;

  task automatic settle();
    repeat (SETTLE_ROUNDS) begin
      settle_request = !settle_request;
      wait (settle_done == settle_request);
    end
  endtask

  initial begin
    #11.3;
    forever begin
      #(RING_PERIOD / 2);
      if (!clk_ring && ring_reset_edges == 1) begin
        ring_reset_edges = 0;
        if (ring_reset_before_edge) begin
          rst_ring_n = 0;
          settle();
          clk_ring = 1;
        end
        else begin
          clk_ring = 1;
          settle();
          rst_ring_n = 0;
        end
      end
      else begin
        if (!clk_ring && ring_reset_edges > 0)
          ring_reset_edges--;
        clk_ring = ~clk_ring;
      end
    end
  end

  // ------------------------------------------------------------------
  // MPCP time and grants
  // ------------------------------------------------------------------

  // time in fifths of a TQ: the captured time is floor(fifths / 5)
  longint fifths_next = 0;
  logic [31:0] time_next = 0;
  int step_amount = 0;
  bit step_armed = 0;
  logic [31:0] step_target = 0;
  bit step_any = 0;
  int phase_jump = 0;
  int line_edges = 0;

  typedef struct {
    bit relative;
    bit chained;
    logic [31:0] start;
    int lead;
    int length;
    int llid;
    bit force_report;
  } grant_request_t;

  grant_request_t grant_requests [$];
  int grant_offers_taken = 0;
  logic [31:0] last_taken_start = 0;
  logic [31:0] offered_start = 0;

  function automatic logic [31:0] time_of(longint fifths);
    return 32'(fifths / 5);
  endfunction

  always @(posedge clk_line) begin
    longint candidate;
    line_edges <= line_edges + 1;

    // time at the next edge
    candidate = mpcp_fifths + 4 + phase_jump;
    phase_jump = 0;
    if (step_armed && candidate / 5 != mpcp_fifths / 5 && (step_any || time_of(candidate) == step_target)) begin
      candidate = candidate + 5 * step_amount;
      step_armed = 0;
    end
    fifths_next = candidate;
    time_next = time_of(candidate);
    mpcp_fifths <= candidate;
    dsr_mpcp_time <= time_of(candidate);

    // grant offers, held until taken
    if (dsr_gate_valid && dsr_gate_ready) begin
      void'(grant_requests.pop_front());
      grant_offers_taken++;
      last_taken_start = dsr_gate_start;
    end
    if (grant_requests.size() > 0 && !(dsr_gate_valid && !dsr_gate_ready)) begin
      if (grant_requests[0].relative)
        offered_start = time_of(candidate) + 32'(grant_requests[0].lead);
      else if (grant_requests[0].chained)
        offered_start = offered_start + 32'(grant_requests[0].lead);
      else
        offered_start = grant_requests[0].start;
      dsr_gate_valid <= 1;
      dsr_gate_start <= offered_start;
      dsr_gate_length <= 16'(grant_requests[0].length);
      dsr_gate_llid <= 3'(grant_requests[0].llid);
      dsr_gate_force_report <= grant_requests[0].force_report;
    end
    else if (!(dsr_gate_valid && !dsr_gate_ready))
      dsr_gate_valid <= 0;
  end

  task automatic offer_grant(int llid, int lead, int length, bit force_report);
    grant_request_t r;
    r.relative = 1;
    r.chained = 0;
    r.start = 0;
    r.lead = lead;
    r.length = length;
    r.llid = llid;
    r.force_report = force_report;
    grant_requests.push_back(r);
  endtask

  task automatic offer_grant_at(int llid, logic [31:0] start, int length, bit force_report);
    grant_request_t r;
    r.relative = 0;
    r.chained = 0;
    r.start = start;
    r.lead = 0;
    r.length = length;
    r.llid = llid;
    r.force_report = force_report;
    grant_requests.push_back(r);
  endtask

  // a grant whose start is the given distance after the start of the grant offered before it
  task automatic offer_grant_behind(int llid, int distance, int length, bit force_report);
    grant_request_t r;
    r.relative = 0;
    r.chained = 1;
    r.start = 0;
    r.lead = distance;
    r.length = length;
    r.llid = llid;
    r.force_report = force_report;
    grant_requests.push_back(r);
  endtask

  task automatic wait_line(int cycles);
    repeat (cycles)
      @(posedge clk_line);
  endtask

  task automatic wait_grants_taken();
    int guard;
    guard = 0;
    while (grant_requests.size() > 0 && guard < 20000) begin
      @(posedge clk_line);
      guard++;
    end
    if (guard >= 20000)
      fail("a grant offer was never taken");
  endtask

  // waits until every accepted grant has had its burst or was found empty
  task automatic wait_grants_done();
    int guard;
    wait_grants_taken();
    @(posedge clk_line);
    guard = 0;
    while ((monitor.head < grants.size() || monitor.state != monitor.IDLE) && guard < 400000) begin
      @(posedge clk_line);
      guard++;
    end
    wait_line(4);
  endtask

  // end of the last accepted grant, for spacing the next one
  function automatic logic [31:0] grant_end();
    if (grants.size() == 0)
      return 0;
    return grants[grants.size() - 1].start + 32'(grants[grants.size() - 1].length);
  endfunction

  // smallest grant length whose data block count reaches the given count
  function automatic int length_for_blocks(int blocks, int extra);
    int length;
    length = 1;
    while (grant_data_blocks(length, sync_cycles()) < blocks + extra && length < 65535)
      length++;
    return length;
  endfunction

  // a grant for a LLID that starts after the last accepted one and at least the lead ahead
  task automatic grant_after(int llid, int length, bit force_report, int gap, int lead);
    logic [31:0] start;
    logic [31:0] earliest;
    start = grant_end() + 32'(gap);
    earliest = time_next + 32'(lead);
    if (grants.size() == 0 || $signed(start - earliest) < 0)
      start = earliest;
    offer_grant_at(llid, start, length, force_report);
    wait_grants_taken();
  endtask

  // ------------------------------------------------------------------
  // DMA stream
  // ------------------------------------------------------------------

  int dma_queue [$];
  int dma_current = -1;
  int dma_beat = 0;
  int dma_beats = 0;
  int dma_gap_percent = 15;
  bit dma_abandon = 0;
  int client_edges_since_release = 1000;
  int client_edges_since_line_reset = 1000;
  int line_edges_since_release = 1000;
  realtime client_release_time = 0;

  // Frames whose last beat the port took, while the ingress may still hold a few of their beats.
  // A frame counts as settled once s_axis_tready has been high at four edges and the pages of the
  // frames begun and not yet on the line fit in the buffer. A page wait drops tready only when more
  // beats are offered, so with the DMA idle the page count is what shows that no beat waits.
  int tail_ids [$];
  int tail_ready_edges [$];
  int held_from = 0;

  function automatic bit pages_may_run_out();
    int pages;
    while (held_from < frames.size() && (frames[held_from].seen_count > 0 || !(frames[held_from].expect_fate == EXPECT_ACCEPT
           || frames[held_from].expect_fate == EXPECT_MAYBE)))
      held_from++;
    pages = 0;
    for (int i = held_from; i < frames.size(); i++)
      if (frames[i].first_taken && frames[i].seen_count == 0 && (frames[i].expect_fate == EXPECT_ACCEPT || frames[i].expect_fate == EXPECT_MAYBE))
        pages += (frames[i].length + 127) / 128;
    return pages > PAGES;
  endfunction

  function automatic int frame_beats(int length);
    return (length + 15) / 16;
  endfunction

  function automatic void drive_beat(int id, int beat);
    int length;
    int count;
    logic [127:0] data;
    length = frames[id].length;
    count = (beat == frame_beats(length) - 1) ? length - 16 * beat : 16;
    data = 0;
    for (int b = 0; b < count; b++)
      data[8 * b +: 8] = frame_content(id, 16 * beat + b);
    s_axis_tdata <= data;
    s_axis_tkeep <= 16'((32'h1 << count) - 1);
    s_axis_tlast <= (beat == frame_beats(length) - 1);
    s_axis_tuser <= 5'(frames[id].tuser);
    s_axis_tvalid <= 1;
  endfunction

  always @(posedge clk_client) begin
    bit page_short;
    client_edges_since_release <= client_edges_since_release + 1;
    client_edges_since_line_reset <= client_edges_since_line_reset + 1;

    // a client reset makes the DMA abandon the frame that it cut and start again with a first beat
    if (dma_abandon && !rst_client_n) begin
      if (dma_current >= 0 && dma_beat > 0) begin
        dma_current = -1;
        s_axis_tvalid <= 0;
      end
      dma_abandon = 0;
    end

    // port rules around resets
    if (s_axis_tready && !rst_client_n)
      fail("s_axis_tready high in client reset");
    if (s_axis_tready && rst_client_n && client_edges_since_release < 3)
      fail($sformatf("s_axis_tready high at edge %0d after the client reset", client_edges_since_release + 1));
    if (s_axis_tready && !rst_line_n && client_edges_since_line_reset > 4)
      fail("s_axis_tready high in line reset");

    // frames still inside the ingress
    page_short = (tail_ids.size() > 0) && pages_may_run_out();
    for (int i = tail_ids.size() - 1; i >= 0; i--) begin
      if (!s_axis_tready || page_short)
        frames[tail_ids[i]].settled_time = $realtime;
      else
        tail_ready_edges[i]++;
      if (tail_ready_edges[i] >= 4) begin
        tail_ids.delete(i);
        tail_ready_edges.delete(i);
      end
    end

    // beat taken
    if (s_axis_tvalid && s_axis_tready) begin
      if (dma_beat == 0) begin
        frames[dma_current].first_taken = 1;
        frames[dma_current].first_time = $realtime;
      end
      if (!rst_line_n && frames[dma_current].expect_fate != EXPECT_DROP) begin
        frames[dma_current].expect_fate = EXPECT_DOOMED;
        frames[dma_current].doomed_time = 0;
      end
      if (dma_beat == dma_beats - 1) begin
        frames[dma_current].last_taken = 1;
        frames[dma_current].last_time = $realtime;
        frames[dma_current].settled_time = $realtime;
        tail_ids.push_back(dma_current);
        tail_ready_edges.push_back(0);
        dma_current = -1;
      end
      else
        dma_beat++;
    end

    // next beat
    if (!(s_axis_tvalid && !s_axis_tready)) begin
      if (dma_current < 0 && dma_queue.size() > 0) begin
        dma_current = dma_queue.pop_front();
        dma_beat = 0;
        dma_beats = frame_beats(frames[dma_current].length);
      end
      if (dma_current >= 0 && $urandom_range(99) >= dma_gap_percent)
        drive_beat(dma_current, dma_beat);
      else
        s_axis_tvalid <= 0;
    end
  end

  // a frame from the DMA, with the fate that the bench predicts for it
  task automatic send_frame(int llid, int priority_level, int length, int fate = -1, int reason = -1);
    int tuser;
    int id;
    tuser = (priority_level << 3) | llid;
    if (fate < 0) begin
      fate = EXPECT_ACCEPT;
      if (!client_enable) begin
        fate = EXPECT_DROP;
        reason = DROP_DISABLED;
      end
      else if (llid >= LLIDS) begin
        fate = EXPECT_DROP;
        reason = DROP_LLID;
      end
      else if (length > 1996) begin
        fate = EXPECT_DROP;
        reason = DROP_OVERSIZE;
      end
      else if (length < 60) begin
        fate = EXPECT_DROP;
        reason = DROP_RUNT;
      end
    end
    id = new_frame(tuser, length, fate, reason);
    dma_queue.push_back(id);
  endtask

  // a frame with given bytes, which must be accepted
  task automatic send_custom_frame(int llid, int priority_level, bit [7:0] bytes [$]);
    int id;
    id = new_frame((priority_level << 3) | llid, bytes.size(), EXPECT_ACCEPT, -1);
    frames[id].custom_offset = custom_bytes.size();
    foreach (bytes[b])
      custom_bytes.push_back(bytes[b]);
    dma_queue.push_back(id);
  endtask

  task automatic wait_dma_idle();
    int guard;
    guard = 0;
    while ((dma_queue.size() > 0 || dma_current >= 0) && guard < 200000) begin
      @(posedge clk_client);
      guard++;
    end
    if (guard >= 200000)
      fail("the DMA stream stalled");
    repeat (4)
      @(posedge clk_client);
  endtask

  // ------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------

  localparam int NODE = 1;
  bit [7:0] ring_bytes [$];
  int ring_packet_lengths [$];
  int ring_current = 0;
  int ring_edges_since_release = 1000;
  int ring_first_valid_edge = -1;

  always @(posedge clk_ring) begin
    ring_edges_since_release <= ring_edges_since_release + 1;
    if (ring_in_valid && ring_first_valid_edge < 0)
      ring_first_valid_edge = ring_edges_since_release + 1;
    if (!rst_ring_n && ring_out_valid)
      fail("ring_out_valid high in ring reset");
    if (ring_out_valid) begin
      ring_bytes.push_back(ring_out_data);
      ring_current++;
    end
    else if (ring_current > 0) begin
      ring_packet_lengths.push_back(ring_current);
      ring_current = 0;
    end
  end

  // Bytes change at the falling edge of clk_ring. Verilator lets a flop see a nonblocking write
  // that a task makes right after the same rising edge, so the port is driven away from that edge.
  // Called just after a rising edge, byte i is taken at the (i + 1)th rising edge that follows.
  task automatic ring_send(bit [7:0] packet [8], int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1;
      ring_in_data = packet[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 0;
    ring_in_data = 0;
  endtask

  // sends a packet and returns what came back; count is the number of bytes that came back
  task automatic ring_transfer(bit [7:0] packet [8], int count, output bit [7:0] response [8], output int received);
    int guard;
    ring_bytes.delete();
    ring_packet_lengths.delete();
    ring_send(packet, count);
    guard = 0;
    while (ring_packet_lengths.size() == 0 && guard < 6) begin
      @(posedge clk_ring);
      guard++;
    end
    received = (ring_packet_lengths.size() > 0) ? ring_packet_lengths[0] : 0;
    for (int i = 0; i < 8; i++)
      response[i] = (i < ring_bytes.size()) ? ring_bytes[i] : 8'h00;
    if (ring_packet_lengths.size() > 1)
      fail("one ring request came back as several packets");
  endtask

  // One process serves every ring request, so that the many requests of the runs share one copy
  // of the transfer code.
  localparam int RING_RAW = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_READ = 2;
  int ring_job_kind = 0;
  int ring_job_address = 0;
  bit [31:0] ring_job_data = 0;
  bit [7:0] ring_job_packet [8];
  int ring_job_count = 8;
  bit [31:0] ring_job_result = 0;
  bit [7:0] ring_job_response [8];
  int ring_job_received = 0;
  int ring_job_number = 0;
  int ring_job_done = 0;

  initial begin
    bit [7:0] packet [8];
    forever begin
      @(posedge clk_ring);
      if (ring_job_number == ring_job_done)
        continue;
      case (ring_job_kind)
        RING_WRITE: begin
          packet_for(NODE, 1, ring_job_address, ring_job_data, packet);
          ring_transfer(packet, 8, ring_job_response, ring_job_received);
          packet[7] = 8'h01;
          if (ring_job_received != 8 || ring_job_response != packet)
            fail($sformatf("ring write of %h to %h not served as written: came back as %0d bytes %p", ring_job_data, ring_job_address, ring_job_received, ring_job_response));
        end
        RING_READ: begin
          packet_for(NODE, 2, ring_job_address, 0, packet);
          ring_transfer(packet, 8, ring_job_response, ring_job_received);
          ring_job_result = {ring_job_response[3], ring_job_response[4], ring_job_response[5], ring_job_response[6]};
          if (ring_job_received != 8 || ring_job_response[0] != packet[0] || ring_job_response[1] != packet[1] || ring_job_response[2] != packet[2] || ring_job_response[7] != 8'h01)
            fail($sformatf("ring read of %h not served: came back as %0d bytes %p", ring_job_address, ring_job_received, ring_job_response));
        end
        default: ring_transfer(ring_job_packet, ring_job_count, ring_job_response, ring_job_received);
      endcase
      ring_job_done = ring_job_number;
    end
  end

  task automatic ring_job(int kind, int address, bit [31:0] data);
    ring_job_kind = kind;
    ring_job_address = address;
    ring_job_data = data;
    ring_job_number++;
    while (ring_job_done != ring_job_number)
      @(posedge clk_ring);
  endtask

  task automatic ring_raw(bit [7:0] packet [8], int count, output bit [7:0] response [8], output int received);
    ring_job_packet = packet;
    ring_job_count = count;
    ring_job(RING_RAW, 0, 0);
    response = ring_job_response;
    received = ring_job_received;
  endtask

  // shadow registers as the bench expects them
  bit [31:0] shadow [int];

  function automatic bit [31:0] register_mask(int address);
    if (address == 'h004)
      return 32'h3;
    if (address == 'h010)
      return 32'hFF;
    if (address == 'h014 || address == 'h018 || address == 'h020)
      return 32'hFFFF_FFFF;
    if (address == 'h01C)
      return 32'h03FF_FFFF;
    if (address == 'h024)
      return 32'hFFFF;
    if (address >= 'h040 && address < 'h040 + 4 * LLIDS)
      return 32'hFFFF;
    if (address >= 'h060 && address < 'h060 + 4 * LLIDS)
      return 32'h7F;
    if (address >= 'h100 && address < 'h100 + 8 * QUEUES)
      return 32'hFFFF;
    return 0;
  endfunction

  function automatic void reset_shadow();
    shadow.delete();
    shadow['h004] = 0;
    shadow['h010] = 40;
    shadow['h014] = 32'h0002_0000;
    shadow['h018] = 32'hFFFF_FFFF;
    shadow['h01C] = 32'h03FF_FFFF;
    shadow['h020] = 0;
    shadow['h024] = 0;
    for (int i = 0; i < LLIDS; i++) begin
      shadow['h040 + 4 * i] = i;
      shadow['h060 + 4 * i] = 32;
    end
    for (int q = 0; q < QUEUES; q++) begin
      shadow['h100 + 8 * q] = 32'hFFFF;
      shadow['h104 + 8 * q] = 32'hFFFF;
    end
  endfunction

  function automatic void packet_for(int node, int operation, int address, bit [31:0] data, output bit [7:0] packet [8]);
    packet[0] = 8'((node << 4) | operation);
    packet[1] = 8'(address >> 8);
    packet[2] = 8'(address);
    packet[3] = data[31:24];
    packet[4] = data[23:16];
    packet[5] = data[15:8];
    packet[6] = data[7:0];
    packet[7] = 8'h00;
  endfunction

  task automatic register_write(int address, bit [31:0] data);
    ring_job(RING_WRITE, address, data);
    if (shadow.exists(address))
      shadow[address] = data & register_mask(address);
  endtask

  task automatic register_read(int address, output bit [31:0] data);
    ring_job(RING_READ, address, 0);
    data = ring_job_result;
  endtask

  task automatic register_expect(int address, bit [31:0] expected, string what);
    bit [31:0] data;
    register_read(address, data);
    if (data != expected)
      fail($sformatf("register %h (%s) reads %h, expected %h", address, what, data, expected));
  endtask

  // commits the shadow to the domains in the mask and mirrors it into the bench's expectations
  task automatic commit(int mask);
    bit [31:0] status;
    int polls;
    register_write('h008, mask);
    polls = 0;
    do begin
      register_read('h008, status);
      polls++;
    end while ((status & 32'hF) != 0 && polls < 20);
    if (polls >= 20)
      fail($sformatf("COMMIT stays busy: %h", status));
    if (mask & 1)
      mirror_line_config();
    if (mask & 2)
      mirror_client_config();
  endtask

  function automatic void mirror_line_config();
    line_enable = shadow['h004][0];
    sync_setting = shadow['h010];
    grant_window = shadow['h014];
    scrambler_seed = {shadow['h01C][25:0], shadow['h018]};
    mac_sa = {shadow['h024][15:0], shadow['h020]};
    for (int i = 0; i < LLIDS; i++)
      llid_value[i] = shadow['h040 + 4 * i][15:0];
    for (int q = 0; q < QUEUES; q++) begin
      threshold[q][0] = shadow['h100 + 8 * q][15:0];
      threshold[q][1] = shadow['h104 + 8 * q][15:0];
    end
  endfunction

  function automatic void mirror_client_config();
    client_enable = shadow['h004][1];
    for (int i = 0; i < LLIDS; i++)
      page_quota[i] = shadow['h060 + 4 * i];
  endfunction

  // counters
  int counter [int];

  task automatic take_snapshot();
    bit [31:0] status;
    int polls;
    register_write('h00C, 1);
    polls = 0;
    do begin
      register_read('h00C, status);
      polls++;
    end while ((status & 3) != 0 && polls < 20);
    if (polls >= 20)
      fail($sformatf("SNAPSHOT stays busy: %h", status));
    for (int a = 'h200; a <= 'h218; a += 4)
      register_read(a, counter[a]);
    for (int a = 'h240; a <= 'h25C; a += 4)
      register_read(a, counter[a]);
    for (int q = 0; q < QUEUES; q++)
      register_read('h300 + 4 * q, counter['h300 + 4 * q]);
  endtask

  function automatic void expect_counter(int address, int low, int high, string name);
    if (low > 16'hFFFF)
      low = 16'hFFFF;
    if (high > 16'hFFFF)
      high = 16'hFFFF;
    if (counter[address] < low || counter[address] > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, counter[address], low, high));
  endfunction

  // every counter against the bench's own count; the queues must be empty
  task automatic check_counters();
    int accepted;
    int doomed;
    int drops [6];
    string drop_names [6] = '{"DROP_DISABLED", "DROP_LLID", "DROP_RING", "DROP_QUOTA", "DROP_OVERSIZE", "DROP_RUNT"};
    take_snapshot();
    accepted = 0;
    doomed = 0;
    for (int r = 0; r < 6; r++)
      drops[r] = 0;
    foreach (frames[i]) begin
      if (!frames[i].last_taken || frames[i].first_time < client_release_time)
        continue;
      case (frames[i].expect_fate)
        EXPECT_ACCEPT: accepted++;
        EXPECT_DROP: drops[frames[i].drop_reason]++;
        EXPECT_MAYBE: if (frames[i].seen_count > 0) accepted++; else drops[DROP_QUOTA]++;
        EXPECT_DOOMED: doomed++;
        EXPECT_DISCARDED: accepted++;
        default: ;
      endcase
    end
    expect_counter('h200, accepted, accepted + doomed, "FRAMES_ACCEPTED");
    for (int r = 0; r < 6; r++)
      expect_counter('h204 + 4 * r, drops[r], drops[r], drop_names[r]);
    expect_counter('h240, grants_accepted, grants_accepted, "GRANTS_ACCEPTED");
    expect_counter('h244, grants_late, grants_late, "GRANTS_LATE");
    expect_counter('h248, grants_range, grants_range, "GRANTS_RANGE");
    expect_counter('h24C, grants_overlap, grants_overlap, "GRANTS_OVERLAP");
    expect_counter('h250, grants_empty, grants_empty + grants_empty_unsure, "GRANTS_EMPTY");
    expect_counter('h254, bursts_sent, bursts_sent, "BURSTS_SENT");
    expect_counter('h258, frames_sent, frames_sent + reports_sent + frames_cut, "FRAMES_SENT");
    if (bursts_sent > 0)
      expect_counter('h25C, 1, 63, "ELASTIC_HIGH_WATER");
    for (int q = 0; q < QUEUES; q++)
      expect_counter('h300 + 4 * q, 0, 0, $sformatf("QUEUE_DEPTH[%0d]", q));
    $display("counters: accepted %0d, drops %0d %0d %0d %0d %0d %0d, grants %0d late %0d range %0d overlap %0d empty %0d, bursts %0d, frames sent %0d, high water %0d",
             counter['h200], counter['h204], counter['h208], counter['h20C], counter['h210], counter['h214], counter['h218],
             counter['h240], counter['h244], counter['h248], counter['h24C], counter['h250], counter['h254], counter['h258], counter['h25C]);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic assert_line_reset(realtime hold);
    // keep the reset edge away from every clock edge
    #(1.3);
    doom_started_frames($realtime);
    client_edges_since_line_reset = 0;
    rst_line_n = 0;
    #(hold);
    rst_line_n = 1;
    line_edges_since_release = 0;
    // the ring node commits the shadow to the line domain again
    mirror_line_config();
    watch_ready();
  endtask

  task automatic assert_client_reset(realtime hold);
    // keep the reset edge away from every clock edge
    #(1.3);
    doom_started_frames($realtime);
    dma_abandon = 1;
    rst_client_n = 0;
    #(hold);
    rst_client_n = 1;
    client_release_time = $realtime;
    client_edges_since_release = 0;
    // the ring node commits the shadow to the client domain again
    mirror_client_config();
    watch_ready();
  endtask

  // Both ready signals must rise within RECOMMIT_NS of a line or client reset's release, since the
  // grant queue and the ingress are empty then.
  realtime ready_release_time = 0;
  bit gate_ready_waiting = 0;
  bit tready_waiting = 0;
  realtime gate_ready_worst = 0;
  realtime tready_worst = 0;
  int ready_watches = 0;

  always @(posedge dsr_gate_ready)
    if (gate_ready_waiting) begin
      gate_ready_waiting = 0;
      if ($realtime - ready_release_time > gate_ready_worst)
        gate_ready_worst = $realtime - ready_release_time;
    end

  always @(posedge s_axis_tready)
    if (tready_waiting) begin
      tready_waiting = 0;
      if ($realtime - ready_release_time > tready_worst)
        tready_worst = $realtime - ready_release_time;
    end

  task automatic watch_ready();
    int watch;
    ready_release_time = $realtime;
    gate_ready_waiting = 1;
    tready_waiting = 1;
    ready_watches++;
    watch = ready_watches;
    fork
      begin
        #(RECOMMIT_NS);
        if (watch == ready_watches && rst_line_n && rst_client_n) begin
          if (gate_ready_waiting)
            fail($sformatf("dsr_gate_ready still low %0.1f ns after a reset was released", RECOMMIT_NS));
          if (tready_waiting)
            fail($sformatf("s_axis_tready still low %0.1f ns after a reset was released", RECOMMIT_NS));
        end
      end
    join_none
  endtask

  task automatic assert_ring_reset(realtime hold);
    // keep the reset edge away from every clock edge
    #(1.3);
    rst_ring_n = 0;
    #(hold);
    rst_ring_n = 1;
    ring_edges_since_release = 0;
    reset_shadow();
  endtask

  always @(posedge clk_line) begin
    line_edges_since_release <= line_edges_since_release + 1;
    if (dsr_gate_ready && rst_line_n && line_edges_since_release < 3)
      fail($sformatf("dsr_gate_ready high at edge %0d after the line reset", line_edges_since_release + 1));
  end

  always @(negedge rst_client_n) begin
    #0.5;
    if (s_axis_tready)
      fail("s_axis_tready did not fall at once in client reset");
  end

  // ------------------------------------------------------------------
  // Known-answer vectors of the functions the scoreboard uses
  // ------------------------------------------------------------------

  logic [131:0] vectors [0:4095];

  task automatic load_vectors(string file, int minimum_words);
    for (int i = 0; i < 4096; i++)
      vectors[i] = {132{1'b1}};
    $readmemh(file, vectors);
    if (vectors[0] === {132{1'b1}} || vectors[minimum_words - 1] === {132{1'b1}})
      fail($sformatf("known-answer vectors %s missing or short", file));
  endtask

  task automatic check_vectors();
    int count;
    int word;
    int length;
    int blocks;
    bit [7:0] bytes [$];
    bit [31:0] crc;
    bit [57:0] history;
    logic [65:0] data [$];
    logic [65:0] parity [4];

    load_vectors("tests/cases/crc8.hex", 2);
    count = int'(vectors[0]);
    for (int i = 1; i <= count; i++)
      if (preamble_crc(vectors[i][23:8]) != vectors[i][7:0])
        fail($sformatf("bench CRC-8 of LLID %h is %h, the vector says %h", vectors[i][23:8], preamble_crc(vectors[i][23:8]), vectors[i][7:0]));

    load_vectors("tests/cases/fcs.hex", 2);
    count = int'(vectors[0]);
    word = 1;
    for (int f = 0; f < count; f++) begin
      length = int'(vectors[word][10:0]);
      crc = 32'hFFFF_FFFF;
      for (int b = 0; b < length; b++)
        crc = crc32_update(crc, vectors[word + 1 + b / 16][8 * (b % 16) +: 8]);
      if (~crc != vectors[word][63:32])
        fail($sformatf("bench FCS of vector frame %0d is %h, the vector says %h", f, ~crc, vectors[word][63:32]));
      word += 1 + (length + 15) / 16;
    end

    load_vectors("tests/cases/scrambler.hex", 2);
    count = int'(vectors[0]);
    word = 1;
    for (int c = 0; c < count; c++) begin
      blocks = int'(vectors[word][127:64]);
      history = vectors[word][57:0];
      for (int b = 0; b < blocks; b++)
        if (scramble(vectors[word + 1 + b][63:0], history) != vectors[word + 1 + b][127:64])
          fail($sformatf("bench scrambler differs from vector case %0d block %0d", c, b));
      history = vectors[word][57:0];
      for (int b = 0; b < blocks; b++)
        if (descramble(vectors[word + 1 + b][127:64], history) != vectors[word + 1 + b][63:0])
          fail($sformatf("bench descrambler differs from vector case %0d block %0d", c, b));
      word += 1 + blocks;
    end

    for (int lane = 0; lane < 2; lane++) begin
      load_vectors(lane ? "tests/cases/rs_lane1.hex" : "tests/cases/rs_lane0.hex", 62);
      data.delete();
      for (int b = 0; b < 27; b++)
        data.push_back(vectors[b][65:0]);
      rs_parity(data, parity);
      for (int b = 0; b < 4; b++)
        if (parity[b] != vectors[27 + b][65:0])
          fail($sformatf("bench RS parity block %0d of the lane %0d codeword is %h, the vector says %h", b, lane, parity[b], vectors[27 + b][65:0]));
    end

    load_vectors("tests/cases/rs_short.hex", 2);
    count = int'(vectors[0]);
    word = 1;
    for (int c = 0; c < count; c++) begin
      blocks = int'(vectors[word]);
      data.delete();
      for (int b = 0; b < blocks; b++)
        data.push_back(vectors[word + 1 + b][65:0]);
      rs_parity(data, parity);
      for (int b = 0; b < 4; b++)
        if (parity[b] != vectors[word + 1 + blocks + b][65:0])
          fail($sformatf("bench RS parity block %0d of the shortened codeword of %0d blocks differs from the vector", b, blocks));
      word += 1 + blocks + 4;
    end

    load_vectors("tests/cases/encode.hex", 3);
    if (vectors[1][65:0] != {idle_payload(), 2'b01} || vectors[2][65:0] != {error_payload(), 2'b01})
      fail("bench idle or error block differs from the vectors");

    check_burst_vector();
  endtask

  // the model's whole burst through the bench's own burst decoder
  task automatic check_burst_vector();
    int count;
    int word;
    int cycles;
    int length;
    int data_blocks;
    int sync_delay;
    int bad_cycles;
    bit cut;
    int selected [$];
    int offsets [$];
    int lengths_expected [$];
    logic [65:0] blocks [$];
    bit [7:0] data [$];
    int lengths [$];
    int llids [$];
    int frame_words [$];
    int first;
    load_vectors("tests/cases/burst.hex", 10);
    count = int'(vectors[6]);
    word = 9;
    // selected frames go out in priority order, in DMA order within a priority
    for (int p = 3; p >= 0; p--) begin
      word = 9;
      for (int f = 0; f < count; f++) begin
        length = int'(vectors[word][10:0]);
        if (vectors[word][16] && int'(vectors[word][15:14]) == p) begin
          frame_words.push_back(word);
          lengths_expected.push_back(length);
        end
        word += 1 + (length + 15) / 16;
      end
    end
    cycles = int'(vectors[8]);
    for (int c = 0; c < cycles; c++) begin
      blocks.push_back(vectors[word + c][65:0]);
      blocks.push_back(vectors[word + c][131:66]);
    end
    decode_burst("burst vector", blocks, int'(vectors[0]), vectors[1][57:0], 0, data, lengths, llids, data_blocks, sync_delay, bad_cycles, cut);
    if (data_blocks != int'(vectors[7]))
      fail($sformatf("bench decodes %0d data blocks in the burst vector, the vector says %0d", data_blocks, vectors[7]));
    first = (vectors[4][52] && lengths.size() > 0) ? 1 : 0;
    if (lengths.size() != lengths_expected.size() + first)
      fail($sformatf("bench decodes %0d frames in the burst vector, expected %0d", lengths.size(), lengths_expected.size() + first));
    else begin
      word = 0;
      for (int f = 0; f < first; f++)
        word += lengths[f];
      for (int f = 0; f < lengths_expected.size(); f++) begin
        if (lengths[f + first] != lengths_expected[f])
          fail($sformatf("burst vector frame %0d decodes with %0d bytes, expected %0d", f, lengths[f + first], lengths_expected[f]));
        else
          for (int b = 0; b < lengths_expected[f]; b++)
            if (data[word + b] != vectors[frame_words[f] + 1 + b / 16][8 * (b % 16) +: 8]) begin
              fail($sformatf("burst vector frame %0d byte %0d decodes as %h", f, b, data[word + b]));
              break;
            end
        word += lengths[f + first];
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------

  task automatic power_up();
    reset_shadow();
    reset_line_config();
    reset_client_config();
    rst_line_n = 0;
    rst_client_n = 0;
    rst_ring_n = 0;
    mpcp_fifths = 5 * 64'h0000_1000_0000 + 2;
    dsr_mpcp_time = time_of(mpcp_fifths);
    #(101.3);
    rst_line_n = 1;
    #(7.7);
    rst_client_n = 1;
    #(13.1);
    rst_ring_n = 1;
    line_edges_since_release = 0;
    client_edges_since_release = 0;
    ring_edges_since_release = 0;
    client_release_time = $realtime;
    repeat (4)
      @(posedge clk_ring);
  endtask

  // the usual configuration: both domains enabled, own LLID values, seed, source address and some
  // low thresholds
  task automatic configure(int sync, int quota);
    bit [31:0] random_word;
    register_write('h004, 3);
    register_write('h010, sync);
    random_word = $urandom;
    register_write('h018, random_word);
    random_word = $urandom;
    register_write('h01C, random_word);
    register_write('h020, 32'hC0DE_0000 | $urandom_range(16'hFFFF));
    register_write('h024, 32'h0000_02A5);
    for (int i = 0; i < LLIDS; i++) begin
      register_write('h040 + 4 * i, 32'h0100 * (i + 1) + 32'($urandom_range(255)));
      register_write('h060 + 4 * i, quota);
    end
    for (int q = 0; q < QUEUES; q += 3)
      register_write('h100 + 8 * q + 4 * (q % 2), 32'($urandom_range(200)));
    // a threshold far above its low bits: only the whole value decides the minimum
    for (int llid = 0; llid < LLIDS; llid++)
      register_write('h100 + 8 * (4 * llid + 1) + 4, 32'h2000 + 32'($urandom_range(15)));
    commit(3);
  endtask

  // grants for every LLID until every frame that should go has gone
  task automatic drain();
    int rounds;
    int blocks;
    rounds = 0;
    settle_dma();
    wait_line(120);
    // two rounds at least, so that frames that may have been dropped get their chance too
    while ((all_outstanding() > 0 || rounds < 2) && rounds < 20) begin
      for (int llid = 0; llid < LLIDS; llid++) begin
        blocks = outstanding_blocks(llid);
        if (blocks > 0)
          grant_after(llid, length_for_blocks(blocks, 4), 0, 2, 80);
      end
      wait_grants_done();
      rounds++;
    end
    if (all_outstanding() > 0)
      fail($sformatf("%0d frames still queued after draining", all_outstanding()));
  endtask

  task automatic finish();
    check_all_frames_sent();
    check_fits();
    check_reports();
    $display("FIGURE burst_bubbles %0d", burst_bubbles);
    $display("FIGURE burst_cycles %0d", burst_cycles);
    $display("FIGURE laser_to_sync_cycles %0d", laser_to_sync_worst);
    $display("FIGURE grant_fit_cycles %0d", grant_fit_worst);
    $display("least time from a burst's end to its grant's end: %0d fifths of a TQ", grant_end_margin);
    if (ready_watches > 0)
      $display("ready again after %0d resets: dsr_gate_ready at most %0.1f ns, s_axis_tready at most %0.1f ns after the release",
               ready_watches, gate_ready_worst, tready_worst);
    $display("frames sent by the DMA %0d, on the line %0d, grants %0d, bursts %0d", frames.size(), frames_seen, grants.size(), burst_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Background traffic and grants
  // ------------------------------------------------------------------

  bit traffic_on = 0;
  int traffic_mask = 'hF;
  int traffic_frames = 0;
  bit grants_on = 0;
  int grant_mask = 'hF;
  int grant_next_llid = 0;
  int grant_report_percent = 35;
  int grant_length_limit = 1400;

  function automatic int random_length();
    int choice;
    choice = $urandom_range(99);
    if (choice < 20)
      return $urandom_range(60, 64);
    if (choice < 40)
      return $urandom_range(1980, 1996);
    return $urandom_range(60, 1996);
  endfunction

  task automatic traffic_process();
    int queue;
    int tries;
    int run;
    forever begin
      @(posedge clk_client);
      if (!traffic_on || dma_queue.size() > 0)
        continue;
      tries = 0;
      do begin
        queue = $urandom_range(QUEUES - 1);
        tries++;
      end while ((!traffic_mask[queue / 4] || queue_outstanding(queue) >= 26 || outstanding_pages(queue / 4) > 64 - 36) && tries < 50);
      if (tries >= 50)
        continue;
      if ($urandom_range(99) < 10) begin
        // back-to-back longest and shortest frames
        run = $urandom_range(2, 4);
        for (int r = 0; r < run; r++) begin
          send_frame(queue / 4, queue % 4, (r % 2 == 0) ? 1996 : 60);
          traffic_frames++;
        end
      end
      else begin
        send_frame(queue / 4, queue % 4, random_length());
        traffic_frames++;
      end
    end
  endtask

  task automatic grant_process();
    int llid;
    int blocks;
    int length;
    bit report;
    forever begin
      @(posedge clk_line);
      if (!grants_on || grant_requests.size() > 0 || grants.size() - monitor.head >= 2 || !rst_line_n || !rst_client_n)
        continue;
      llid = grant_next_llid;
      grant_next_llid = (grant_next_llid + 1) % LLIDS;
      if (!grant_mask[llid])
        continue;
      blocks = outstanding_blocks(llid);
      report = ($urandom_range(99) < grant_report_percent);
      if (blocks == 0 && !report)
        continue;
      length = length_for_blocks(blocks + (report ? REPORT_COST : 0), $urandom_range(0, 30));
      if (length > grant_length_limit)
        length = grant_length_limit;
      grant_after(llid, length, report, $urandom_range(0, 3), $urandom_range(60, 140));
    end
  endtask

  // lets the DMA finish its frames, granting what is queued so that pages come free
  task automatic settle_dma();
    int rounds;
    rounds = 0;
    while ((dma_queue.size() > 0 || dma_current >= 0) && rounds < 100) begin
      for (int llid = 0; llid < LLIDS; llid++)
        if (outstanding_blocks(llid) > 0)
          grant_after(llid, length_for_blocks(outstanding_blocks(llid), 4), 0, 2, 80);
      wait_grants_done();
      wait_line(50);
      rounds++;
    end
    wait_dma_idle();
  endtask

  task automatic stop_background();
    traffic_on = 0;
    grants_on = 0;
    wait_grants_done();
    settle_dma();
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // sustained traffic on every queue until the bursts reach the target length
  task automatic test_workload();
    configure(40, 64);
    fork
      traffic_process();
      grant_process();
    join_none
    traffic_on = 1;
    grants_on = 1;
    while (burst_cycles < 6300)
      wait_line(100);
  endtask

  // line resets in mid-burst, mid-frame, and while a fit runs
  task automatic test_reset_line();
    configure(40, 64);
    fork
      traffic_process();
      grant_process();
    join_none
    traffic_on = 1;
    grants_on = 1;
    for (int phase = 0; phase < 3; phase++) begin
      wait_line(600);
      case (phase)
        0: begin
          // in a burst, with the DMA inside a frame
          while (!(laser_en && dma_current >= 0 && dma_beat > 0))
            @(posedge clk_line);
          wait_line($urandom_range(2, 30));
        end
        1: begin
          // line idle, DMA inside a frame
          grants_on = 0;
          wait_grants_done();
          while (!(dma_current >= 0 && dma_beat > 0))
            @(posedge clk_client);
        end
        default: begin
          // just after a grant was taken, while its fit runs
          grants_on = 0;
          wait_grants_done();
          offer_grant(1, 200, 300, 1);
          wait_grants_taken();
          wait_line($urandom_range(2, 20));
        end
      endcase
      grants_on = 0;
      // a grant waits through the reset and is taken at the first ready edge
      #($urandom_range(1, 11) * 1.0);
      fork
        assert_line_reset(6 * 12.8 + 2.9);
        begin
          #(3.0);
          offer_grant(0, 150, 200, 0);
        end
      join
      wait_grants_taken();
      if (line_edges_since_release > 100)
        fail($sformatf("the grant held through the line reset was taken only %0d edges after the release", line_edges_since_release));
      wait_line(20);
      grants_on = 1;
    end
    wait_line(3000);
  endtask

  // client resets in mid-burst and mid-frame, and between frames with grants waiting
  task automatic test_reset_client();
    configure(40, 64);
    fork
      traffic_process();
      grant_process();
    join_none
    traffic_on = 1;
    grants_on = 1;
    for (int phase = 0; phase < 3; phase++) begin
      wait_line(800);
      traffic_on = 0;
      while (dma_queue.size() > 0)
        @(posedge clk_client);
      case (phase)
        0: begin
          // in a burst
          while (!laser_en)
            @(posedge clk_line);
          wait_line($urandom_range(2, 40));
        end
        1: begin
          // inside a long frame, with a grant accepted and waiting for its start
          while (dma_current >= 0)
            @(posedge clk_client);
          send_frame(1, 2, 1996);
          while (!(dma_current >= 0 && dma_beat > 30))
            @(posedge clk_client);
        end
        default: begin
          // between frames: the next frame after the reset is taken whole
          wait_dma_idle();
        end
      endcase
      grants_on = 0;
      if (phase == 1) begin
        grant_after(0, 300, 1, 0, 400);
      end
      assert_client_reset(6 * 12.8 + 4.1);
      if (phase == 2)
        send_frame(1, 1, 300);
      wait_dma_idle();
      traffic_on = 1;
      grants_on = 1;
    end
    wait_line(3000);
  endtask

  // line and client copies after a ring reset at each phase of a commit
  bit ring_send_done = 0;

  task automatic reset_ring_in_commit(int phase_cycles);
    bit [7:0] packet [8];
    packet_for(NODE, 1, 'h008, 3, packet);
    ring_send_done = 0;
    fork
      begin
        ring_send(packet, 8);
        ring_send_done = 1;
      end
      begin
        // byte 6 is taken at the seventh ring edge after the send starts
        repeat (7 + phase_cycles)
          @(posedge clk_ring);
        #(RING_PERIOD * 0.4);
        rst_ring_n = 0;
        repeat (3)
          @(posedge clk_ring);
        while (!ring_send_done)
          @(posedge clk_ring);
        #(RING_PERIOD * 0.3);
        rst_ring_n = 1;
        ring_edges_since_release = 0;
        ring_first_valid_edge = -1;
        reset_shadow();
        if ($test$plusargs("trace"))
          $display("%0t ring reset released", $realtime);
      end
    join
  endtask

  task automatic restore_shadow(bit [31:0] values [int]);
    foreach (values[a])
      if (values[a] != shadow[a])
        register_write(a, values[a]);
  endtask

  task automatic test_reset_ring();
    int phases [6] = '{-3, -1, 3, 4, 6, 9};
    bit [31:0] previous [int];
    bit [31:0] written [int];
    bit [31:0] after_reset [int];
    bit [7:0] packet [8];
    bit [7:0] response [8];
    int received;
    configure(40, 64);
    fork
      traffic_process();
    join_none
    traffic_mask = 'h1;
    traffic_on = 1;
    foreach (phases[i]) begin
      // new values for the line and the client
      previous = shadow;
      register_write('h010, 32 + $urandom_range(20));
      register_write('h018, $urandom);
      register_write('h020, $urandom);
      register_write('h040, $urandom_range(16'hFFFF));
      register_write('h040 + 4 * 1, $urandom_range(16'hFFFF));
      register_write('h060 + 4 * 1, (shadow['h060 + 4 * 1] == 2) ? 32 : 2);
      register_write('h104 + 8 * 5, $urandom_range(50));
      written = shadow;
      reset_ring_in_commit(phases[i]);

      // the domains hold this commit or the one previous; the shadow is back at its reset values
      after_reset = shadow;
      shadow = (phases[i] >= 3) ? written : previous;
      mirror_line_config();
      mirror_client_config();
      previous = shadow;
      shadow = after_reset;

      // the port is idle from the release; a header at the second edge is dropped with its packet,
      // one at the third is taken
      if (i % 2 == 0)
        packet_for(NODE, 1, 'h024, 32'h1234, packet);
      else
        packet_for(NODE, 2, 'h000, 0, packet);
      ring_bytes.delete();
      ring_packet_lengths.delete();
      repeat ((i % 2 == 0) ? 1 : 2)
        @(posedge clk_ring);
      ring_send(packet, 8);
      repeat (4)
        @(posedge clk_ring);
      if (ring_first_valid_edge != ((i % 2 == 0) ? 2 : 3))
        fail($sformatf("ring_in_valid first high at edge %0d after the ring reset, expected %0d", ring_first_valid_edge, (i % 2 == 0) ? 2 : 3));
      if (i % 2 == 0) begin
        if (ring_bytes.size() != 0)
          fail($sformatf("ring packet whose header came two edges after the ring reset came back (%0d bytes)", ring_bytes.size()));
        register_expect('h024, 0, "MAC_SA_HI after a dropped packet");
      end
      else if (ring_bytes.size() != 8 || {ring_bytes[3], ring_bytes[4], ring_bytes[5], ring_bytes[6]} != 32'h5554_5801 || ring_bytes[7] != 8'h01)
        fail($sformatf("read of ID with its header at the third edge after the ring reset came back as %p", ring_bytes));
      register_expect('h010, 40, "SYNC_CYCLES after ring reset");
      register_expect('h060 + 4 * 1, 32, "PAGE_QUOTA[1] after ring reset");

      // the line copy is checked by a burst with a REPORT for LLID 1, the client copy by a frame of three pages
      traffic_on = 0;
      settle_dma();
      if (outstanding_blocks(0) > 0)
        grant_after(0, length_for_blocks(outstanding_blocks(0), 2), 0, 2, 80);
      wait_grants_done();
      send_frame(1, 2, 300, (page_quota[1] == 2) ? EXPECT_DROP : EXPECT_ACCEPT, DROP_QUOTA);
      wait_dma_idle();
      wait_line(100);
      grant_after(1, length_for_blocks(outstanding_blocks(1) + REPORT_COST, 2), 1, 2, 80);
      if (outstanding_blocks(0) > 0)
        grant_after(0, length_for_blocks(outstanding_blocks(0), 2), 0, 2, 80);
      wait_grants_done();

      // the shadow back at the committed values for the next round
      traffic_on = 1;
      restore_shadow(previous);
    end
    traffic_on = 0;
    settle_dma();
    drain();
    ring_reset_at_commit_start();
  endtask

  // Ring resets in the time step of a commit's start edge, just before the edge and just after it.
  // Two sets of values take turns. Both have the same SYNC_CYCLES, seed, source address and LLID
  // value, none of them a reset value. Each has its own THRESHOLD values for LLID 1 and its own
  // PAGE_QUOTA for LLID 0, 4 or 9 pages against a reset value of 32.
  localparam int WRITTEN_COMMIT = 0;
  localparam int PENDING_COMMIT = 1;
  localparam int AUTOMATIC_COMMIT = 2;
  localparam int EDGE_SYNC = 52;
  localparam bit [47:0] EDGE_SOURCE = 48'h02A5_C3D4_E5F6;
  localparam bit [15:0] EDGE_LLID = 16'h0C01;
  localparam bit [57:0] EDGE_SEED = 58'h1B5_3C96_0F1E_2D4B;
  // queue reports (priority, set) whose thresholds the two sets write
  int edge_reports [4][2] = '{'{0, 0}, '{1, 1}, '{2, 0}, '{3, 1}};

  function automatic int edge_threshold(int set, int index);
    return 1 + 8 * set + 2 * index + edge_reports[index][1];
  endfunction

  function automatic void edge_values(int set, ref bit [31:0] values [int]);
    bit [31:0] saved [int];
    saved = shadow;
    reset_shadow();
    values = shadow;
    shadow = saved;
    values['h004] = 3;
    values['h010] = EDGE_SYNC;
    values['h018] = EDGE_SEED[31:0];
    values['h01C] = 32'(EDGE_SEED[57:32]);
    values['h020] = EDGE_SOURCE[31:0];
    values['h024] = 32'(EDGE_SOURCE[47:32]);
    values['h040 + 4 * 1] = EDGE_LLID;
    values['h060] = set ? 9 : 4;
    for (int i = 0; i < 4; i++)
      values['h100 + 8 * (4 + edge_reports[i][0]) + 4 * edge_reports[i][1]] = edge_threshold(set, i);
  endfunction

  // the bench's copies of the line and client configuration, as the given set commits them
  function automatic void mirror_edge_set(int set);
    bit [31:0] saved [int];
    bit [31:0] values [int];
    saved = shadow;
    edge_values(set, values);
    shadow = values;
    mirror_line_config();
    mirror_client_config();
    shadow = saved;
  endfunction

  task automatic release_ring_reset();
    while (ring_reset_edges > 0)
      @(posedge clk_ring);
    repeat (3)
      @(posedge clk_ring);
    #(RING_PERIOD * 0.3);
    rst_ring_n = 1;
    ring_edges_since_release = 0;
    reset_shadow();
  endtask

  // Line and client resets together, released after the given number of ring edges, between two of
  // them. The ring reset comes at the given rising edge of clk_ring after the release (the automatic
  // commits start at the third).
  task automatic domain_resets(int hold_edges, int ring_edge, bit before_edge);
    doom_started_frames($realtime);
    dma_abandon = 1;
    client_edges_since_line_reset = 0;
    rst_line_n = 0;
    rst_client_n = 0;
    repeat (hold_edges)
      @(posedge clk_ring);
    #(13.7);
    rst_line_n = 1;
    rst_client_n = 1;
    ring_reset_before_edge = before_edge;
    ring_reset_edges = ring_edge;
    line_edges_since_release = 0;
    client_edges_since_release = 0;
    client_release_time = $realtime;
    watch_ready();
  endtask

  task automatic commit_edge_trial(int kind, bit before_edge, int offset);
    bit [31:0] values [int];
    bit [7:0] packet [8];
    string name;
    int allowed;
    case (kind)
      WRITTEN_COMMIT: name = "a written commit";
      PENDING_COMMIT: name = $sformatf("a pending commit (edge %0d after the domain resets end)", 3 + offset);
      default: name = "the automatic commits";
    endcase
    if (before_edge)
      name = {"ring reset just before the start edge of ", name};
    else
      name = {"ring reset just after the start edge of ", name};

    // both domains hold set 0
    edge_values(0, values);
    restore_shadow(values);
    commit(3);
    packet_for(NODE, 1, 'h008, 3, packet);
    case (kind)
      WRITTEN_COMMIT: begin
        // the status byte is taken at the eighth edge after the send starts and the commit starts at the ninth
        edge_values(1, values);
        restore_shadow(values);
        @(posedge clk_ring);
        ring_reset_before_edge = before_edge;
        ring_reset_edges = 9;
        ring_send(packet, 8);
        allowed = before_edge ? 'b11 : 'b10;
      end
      PENDING_COMMIT: begin
        // The shadow holds set 1 through the domain resets. The automatic commits carry it from the
        // third edge after the release, and the COMMIT that lands on the edge after that waits for them.
        edge_values(1, values);
        restore_shadow(values);
        fork
          domain_resets(6, 3 + offset, before_edge);
          begin
            @(posedge clk_ring);
            ring_send(packet, 8);
          end
        join
        allowed = 'b10;
      end
      default: begin
        domain_resets(3, 3, before_edge);
        allowed = 'b01;
      end
    endcase
    release_ring_reset();
    check_edge_copies(name, allowed);
  endtask

  // counters of the client domain, through a snapshot
  task automatic client_counts(output int accepted, output int disabled);
    bit [31:0] status;
    bit [31:0] value;
    int polls;
    register_write('h00C, 1);
    polls = 0;
    do begin
      register_read('h00C, status);
      polls++;
    end while (status[1] && polls < 20);
    if (polls >= 20)
      fail("SNAPSHOT of the client counters stays busy");
    register_read('h200, value);
    accepted = value;
    register_read('h204, value);
    disabled = value;
  endtask

  // The client copy is seen in three frames for LLID 0 of 3, 5 and 8 pages, of which PAGE_QUOTA[0] of
  // set 0 takes one, of set 1 two and the reset value all. The line copy is seen in a burst with a
  // REPORT for LLID 1, whose four queues hold a frame of 17 TQ each. Each copy must be one of the
  // allowed sets whole.
  task automatic check_edge_copies(string name, int allowed);
    int g;
    int set;
    int client_set;
    int first;
    int seen;
    int accepted;
    int disabled;
    int accepted_before;
    int disabled_before;
    mirror_edge_set(allowed[1] ? 1 : 0);

    // client copy
    for (int p = 0; p < 4; p++)
      if (queue_outstanding(4 + p) == 0)
        send_frame(1, p, 300);
    wait_dma_idle();
    client_counts(accepted_before, disabled_before);
    first = frames.size();
    send_frame(0, 1, 300, EXPECT_MAYBE, DROP_QUOTA);
    send_frame(0, 2, 600, EXPECT_MAYBE, DROP_QUOTA);
    send_frame(0, 3, 900, EXPECT_MAYBE, DROP_QUOTA);
    wait_dma_idle();
    client_counts(accepted, disabled);
    accepted -= accepted_before;
    disabled -= disabled_before;
    client_set = -1;
    if (disabled == 0 && accepted == 1 && allowed[0])
      client_set = 0;
    else if (disabled == 0 && accepted == 2 && allowed[1])
      client_set = 1;
    else
      fail($sformatf("%s: client copy not a committed set: of three frames of 3, 5 and 8 pages %0d were taken and %0d dropped as disabled; PAGE_QUOTA[0] of set 0 takes one, of set 1 two",
                     name, accepted, disabled));
    for (int i = 0; i < 3; i++) begin
      frames[first + i].expect_fate = (i < accepted) ? EXPECT_ACCEPT : EXPECT_DROP;
      frames[first + i].drop_reason = (disabled > 0) ? DROP_DISABLED : DROP_QUOTA;
    end

    // line copy
    wait_line(100);
    report_burst(1, g);
    set = -1;
    if (grants[g].burst_blocks <= 0 || !grants[g].has_report)
      fail($sformatf("%s: line copy not a committed set: the grant for a REPORT gave %0d data blocks and %0d REPORT (line_enable, SYNC_CYCLES or the seed lost)",
                     name, grants[g].burst_blocks, grants[g].has_report));
    else if (grants[g].sync_seen != EDGE_SYNC || grants[g].report_llid != EDGE_LLID || grants[g].report_source != EDGE_SOURCE)
      fail($sformatf("%s: line copy not a committed set: SYNC_CYCLES %0d, LLID %h, source address %h in the burst; committed %0d, %h, %h",
                     name, grants[g].sync_seen, grants[g].report_llid, grants[g].report_source, EDGE_SYNC, EDGE_LLID, EDGE_SOURCE));
    else begin
      for (int s = 0; s < 2; s++) begin
        seen = 0;
        for (int i = 0; i < 4; i++)
          if (grants[g].report_values[edge_reports[i][0]][edge_reports[i][1]] == edge_threshold(s, i))
            seen++;
        if (seen == 4 && allowed[s])
          set = s;
      end
      if (set < 0)
        fail($sformatf("%s: line copy not a committed set: REPORT queue reports %0d %0d %0d %0d, THRESHOLD of set 0 %0d %0d %0d %0d, of set 1 %0d %0d %0d %0d",
                       name, grants[g].report_values[0][0], grants[g].report_values[1][1], grants[g].report_values[2][0], grants[g].report_values[3][1],
                       edge_threshold(0, 0), edge_threshold(0, 1), edge_threshold(0, 2), edge_threshold(0, 3),
                       edge_threshold(1, 0), edge_threshold(1, 1), edge_threshold(1, 2), edge_threshold(1, 3)));
    end
    if (set >= 0 && set != (allowed[1] ? 1 : 0)) begin
      // the bench's record of the thresholds at this REPORT follows what was committed
      mirror_edge_set(set);
      for (int q = 0; q < QUEUES; q++)
        for (int k = 0; k < 2; k++)
          report_threshold[2 * QUEUES * g + 2 * q + k] = threshold[q][k];
    end
    if (client_set >= 0)
      page_quota[0] = client_set ? 9 : 4;
    if (allowed == 'b11)
      $display("%s: the line copy holds set %0d, the client copy set %0d", name, set, client_set);

    // the frames taken for LLID 0 go out, so that their pages are free for the next check
    if (outstanding_blocks(0) > 0)
      grant_after(0, length_for_blocks(outstanding_blocks(0), 2), 0, 2, 80);
    wait_grants_done();
  endtask

  task automatic ring_reset_at_commit_start();
    for (int before_edge = 0; before_edge < 2; before_edge++) begin
      commit_edge_trial(WRITTEN_COMMIT, before_edge, 0);
      commit_edge_trial(AUTOMATIC_COMMIT, before_edge, 0);
      for (int offset = 2; offset < 6; offset++)
        commit_edge_trial(PENDING_COMMIT, before_edge, offset);
    end
  endtask

  // grant acceptance and burst timing at the edges of the rules
  task automatic test_grants();
    logic [31:0] start;
    logic [31:0] stale;
    int first;
    int sent_before;
    logic [31:0] offered;
    configure(40, 32);
    for (int llid = 0; llid < LLIDS; llid++)
      for (int p = 0; p < 4; p++)
        send_frame(llid, p, $urandom_range(60, 300));
    wait_dma_idle();
    wait_line(100);

    // late, then the smallest accepted lead and exactly 1 us
    offer_grant(0, -100, 200, 0);
    offer_grant(0, -1, 200, 0);
    offer_grant(0, 0, 200, 0);
    offer_grant(0, 55, 200, 0);
    offer_grant(0, 56, 200, 1);
    wait_grants_done();
    offer_grant(1, 63, 200, 0);
    wait_grants_done();

    // out of range: LLID index, zero length
    offer_grant(2, 200, 100, 0);
    offer_grant(3, 200, 100, 0);
    offer_grant(4, 200, 100, 0);
    offer_grant(7, 200, 100, 0);
    offer_grant(1, 200, 0, 0);
    wait_grants_taken();

    // two grants on consecutive cycles for different LLIDs, the second right behind the first
    start = time_next + 90;
    offer_grant_at(0, start, 150, 0);
    offer_grant_at(1, start + 150, 150, 1);
    wait_grants_done();

    // a grant inside an earlier one is dropped; one at its end is taken
    start = time_next + 300;
    offer_grant_at(0, start, 200, 1);
    offer_grant_at(1, start + 100, 100, 0);
    offer_grant_at(1, start + 200, 100, 1);
    wait_grants_done();

    // a full grant queue: with three grants waiting the block may hold ready low at every other
    // edge and while it checks a late grant, with four it takes no fifth until the first burst starts
    for (int llid = 0; llid < LLIDS; llid++)
      send_frame(llid, 1, 100);
    wait_dma_idle();
    wait_line(100);
    start = time_next + 500;
    first = grants.size();
    for (int k = 0; k < 3; k++)
      offer_grant_at(k % LLIDS, start + 100 * k, 100, 0);
    wait_grants_taken();
    wait_line(40);
    offer_grant(1, -5, 100, 0);
    offer_grant_at(1, start + 300, 100, 1);
    offer_grant_at(0, start + 400, 100, 1);
    wait_grants_taken();
    wait_line(4);
    if (grants.size() != first + 5)
      fail($sformatf("full grant queue: %0d of 5 grants accepted", grants.size() - first));
    else if (grants[first + 4].taken_edge - grants[first + 3].taken_edge < 100 || grants[first].due_edge < 0
             || grants[first + 4].taken_edge < grants[first].due_edge - 2)
      fail($sformatf("full grant queue: the fifth grant was taken at edge %0d, the fourth at %0d, the first started at %0d",
                     grants[first + 4].taken_edge, grants[first + 3].taken_edge, grants[first].due_edge));
    wait_grants_done();

    // a forward step of the local time while a burst is on: the grant right behind it is dropped
    // at its start edge and the three frames that its fit planned are discarded; their pages come
    // back, so LLID 1 can fill its whole quota again
    register_write('h060 + 4 * 1, 8);
    commit(2);
    for (int f = 0; f < 3; f++)
      send_frame(0, 3, 1000);
    for (int f = 0; f < 4; f++)
      send_frame(1, (f < 3) ? 3 : 1, 200);
    wait_dma_idle();
    wait_line(100);
    take_snapshot();
    sent_before = counter['h258];
    grant_after(0, length_for_blocks(outstanding_blocks(0), 0), 0, 2, 80);
    grant_after(1, length_for_blocks(3 * frame_cost(200) + REPORT_COST, 0), 1, 0, 80);
    first = grants.size() - 1;
    while (!laser_en)
      @(posedge clk_line);
    wait_line(60);
    step_amount = int'(grants[first].start - time_next) + 3;
    step_any = 1;
    step_armed = 1;
    wait_grants_done();
    if (!grants[first].dropped || grants[first].frame_ids.size() != 0)
      fail($sformatf("grant %0d, whose start the time stepped over during a burst, was not dropped", first));
    if (dropped_frames != 3)
      fail($sformatf("%0d frames discarded after the grant was dropped, expected 3", dropped_frames));
    // the discarded frames are not counted as sent
    wait_line(300);
    take_snapshot();
    if (counter['h258] != sent_before + 3)
      fail($sformatf("FRAMES_SENT went from %0d to %0d over a burst of 3 frames and 3 discarded ones", sent_before, counter['h258]));
    grant_after(1, length_for_blocks(outstanding_blocks(1), 2), 0, 2, 80);
    wait_grants_done();
    for (int f = 0; f < 4; f++)
      send_frame(1, 2, 200);
    wait_dma_idle();
    wait_line(100);
    grant_after(1, length_for_blocks(outstanding_blocks(1) + REPORT_COST, 2), 1, 2, 80);
    wait_grants_done();
    register_write('h060 + 4 * 1, 32);
    commit(2);

    // a forward step just after a grant is taken brings its start edge before its fit is done: the
    // grant is dropped as late and the frames that its fit plans are discarded
    if (outstanding_blocks(0) > 0)
      grant_after(0, length_for_blocks(outstanding_blocks(0), 2), 0, 2, 80);
    wait_grants_done();
    send_frame(0, 3, 300);
    send_frame(0, 0, 300);
    wait_dma_idle();
    wait_line(100);
    start = time_next + 62;
    offer_grant_at(0, start, length_for_blocks(outstanding_blocks(0), 2), 0);
    wait_grants_taken();
    first = grants.size() - 1;
    step_amount = int'(start - time_next);
    step_any = 1;
    step_armed = 1;
    wait_grants_done();
    if (!grants[first].dropped || dropped_frames != 5)
      fail($sformatf("grant %0d, whose start the time reached before its fit was done, was not dropped with its two frames", first));
    grant_after(0, length_for_blocks(outstanding_blocks(0) + REPORT_COST, 2), 1, 2, 80);
    wait_grants_done();

    // GRANTS_RANGE saturates at 0xFFFF: 65,536 grants for LLID indices out of range, one per cycle
    for (int k = 0; k < 65536; k++)
      offer_grant(LLIDS + k % (8 - LLIDS), 200, 100, 0);
    while (grant_requests.size() > 0)
      @(posedge clk_line);
    wait_line(10);
    check_counters();

    // a time step over the start: the time goes from S - 1 to S + 2
    start = time_next + 120;
    offer_grant_at(0, start, 150, 1);
    wait_grants_taken();
    step_target = start;
    step_amount = 2;
    step_any = 0;
    step_armed = 1;
    wait_grants_done();

    // smallest grants: one block short of a minimum frame, then just enough
    for (int llid = 0; llid < LLIDS; llid++)
      if (outstanding_blocks(llid) > 0)
        grant_after(llid, length_for_blocks(outstanding_blocks(llid), 2), 0, 2, 80);
    wait_grants_done();
    send_frame(1, 2, 60);
    wait_dma_idle();
    wait_line(100);
    grant_after(1, 1, 0, 0, 80);
    grant_after(1, length_for_blocks(REPORT_COST, 0) - 1, 0, 2, 80);
    grant_after(1, length_for_blocks(REPORT_COST, 0), 1, 2, 80);
    grant_after(1, length_for_blocks(REPORT_COST, 0), 0, 2, 80);
    wait_grants_done();
    if (grants[grants.size() - 1].burst_blocks != REPORT_COST || grants[grants.size() - 2].burst_blocks != REPORT_COST
        || grants[grants.size() - 3].burst_blocks != 0 || grants[grants.size() - 4].burst_blocks != 0)
      fail("smallest grants: wrong burst sizes");

    // the MPCP time wraps: a start just past zero is ahead, one just below the wrap is behind
    for (int p = 0; p < 3; p++)
      send_frame(1, p, $urandom_range(60, 300));
    wait_dma_idle();
    wait_line(60);
    step_amount = int'(32'hFFFF_FF80 - time_next);
    step_any = 1;
    step_armed = 1;
    wait_line(10);
    offered = time_next;
    offer_grant_at(1, offered + 200, length_for_blocks(outstanding_blocks(1), 2), 1);
    wait_grants_taken();
    while ($signed(time_next) < 0)
      @(posedge clk_line);
    stale = 32'hFFFF_FFF0;
    offer_grant_at(1, stale, 100, 0);
    wait_grants_taken();
    wait_grants_done();
    if (!($signed(offered) < 0 && $signed(offered + 200) > 0))
      fail($sformatf("the grant offered at time %h does not start across the wrap", offered));

    // the acceptance window
    register_write('h014, 1000);
    commit(1);
    offer_grant(0, 1001, 50, 0);
    offer_grant(0, 1000, 50, 0);
    wait_grants_taken();
    wait_grants_done();
    register_write('h014, 32'h0002_0000);
    commit(1);

    // a disabled line takes grants and counts them as out of range
    register_write('h004, 2);
    commit(1);
    offer_grant(1, 200, 100, 1);
    wait_grants_taken();
    register_write('h004, 3);
    commit(1);

    // a grant that waits through a line reset, then a grant from before the reset
    for (int llid = 0; llid < LLIDS; llid++)
      send_frame(llid, 3, 200);
    wait_dma_idle();
    wait_line(60);
    stale = time_next + 100;
    fork
      assert_line_reset(5 * 12.8 + 1.7);
      begin
        #(3.0);
        offer_grant_at(0, stale, 100, 1);
      end
    join
    wait_grants_taken();
    wait_line(10);
    offer_grant_at(0, stale, 100, 1);
    wait_grants_taken();
    wait_line(200);

    // the largest grant carries whatever is queued: 56 frames of LLID 0 and a REPORT, a plan
    // deeper than any other run makes
    for (int llid = 0; llid < LLIDS; llid++)
      for (int p = 0; p < 4; p++)
        send_frame(llid, p, $urandom_range(60, 300));
    wait_dma_idle();
    wait_line(100);
    for (int llid = 1; llid < LLIDS; llid++)
      grant_after(llid, length_for_blocks(outstanding_blocks(llid) + REPORT_COST * (llid % 2), 2), llid % 2, 2, 80);
    wait_grants_done();
    register_write('h060, 64);
    commit(2);
    for (int f = 0; f < 52; f++)
      send_frame(0, f % 4, $urandom_range(60, 120));
    wait_dma_idle();
    wait_line(100);
    first = grants.size();
    grant_after(0, 65535, 1, 2, 80);
    wait_grants_done();
    if (grants[first].frame_ids.size() < 56)
      fail($sformatf("the largest grant carried %0d frames, expected 56 and a REPORT", grants[first].frame_ids.size()));
  endtask

  // One to three one-TQ grants for LLID 1 that select nothing, then right behind them a grant for a
  // frame of LLID 0. The last grant's burst must start at the first edge whose captured time reaches
  // its start and end by its end, whatever the empty grants ahead. The first grant is taken at each
  // phase of the edge against the TQ, with leads of 70 to 73 TQ, so the start falls at every place
  // in the five-edge pattern.
  task automatic empty_grants_ahead();
    int first;
    int last;
    int bursts_before;
    int length;
    int late;
    longint fall_after_end;
    length = length_for_blocks(frame_cost(60), 0);
    for (int empties = 1; empties <= 3; empties++)
      for (int lead = 70; lead < 74; lead++)
        for (int phase = 0; phase < 5; phase++) begin
          send_frame(0, 3, 60);
          wait_dma_idle();
          wait_line(50);

          // offers go out from the next edge, so the first is taken where the time is phase fifths
          // past a TQ boundary
          do begin
            @(posedge clk_line);
            #0.1;
          end while ((mpcp_fifths + 4) % 5 != phase);
          first = grants.size();
          bursts_before = bursts_sent;
          offer_grant(1, lead, 1, 0);
          for (int e = 1; e < empties; e++)
            offer_grant_behind(1, 1, 1, 0);
          offer_grant_behind(0, 1, length, 0);
          wait_grants_done();
          while (laser_en || monitor.state != monitor.IDLE)
            @(posedge clk_line);
          wait_line(2);

          last = first + empties;
          if (grants.size() != last + 1) begin
            fail($sformatf("%0d empty grants ahead (phase %0d, lead %0d): %0d of %0d grants accepted",
                           empties, phase, lead, grants.size() - first, empties + 1));
            continue;
          end
          if (bursts_sent != bursts_before + 1 || monitor.rise_edge < grants[first].taken_edge)
            fail($sformatf("%0d empty grants ahead (phase %0d, lead %0d): %0d bursts for the grant behind them, expected 1",
                           empties, phase, lead, bursts_sent - bursts_before));
          else
            void'(laser_in_window($sformatf("%0d empty grants ahead (phase %0d, lead %0d)", empties, phase, lead), last, late, fall_after_end));
        end
  endtask

  // The last rise of laser_en must come at the first edge whose captured time reaches the start of
  // grant g, and the last fall by its start plus its length. Gives the rise in edges after that edge
  // and the fall in fifths of a TQ after the grant's end.
  function automatic bit laser_in_window(string name, int g, output int late, output longint fall_after_end);
    longint start_fifths;
    bit good;
    start_fifths = 5 * longint'(grants[g].start);
    late = monitor.rise_edge - grants[g].due_edge;
    fall_after_end = monitor.fall_fifths - (start_fifths + 5 * longint'(grants[g].length));
    good = 1;
    if (late != 0 || monitor.rise_fifths < start_fifths) begin
      fail($sformatf("%s: laser_en rose at edge %0d, %0d edges late: edge %0d is the first whose captured time reaches the start %h (rise %0.1f ns after the start)",
                     name, monitor.rise_edge, late, grants[g].due_edge, grants[g].start, 3.2 * (monitor.rise_fifths - start_fifths)));
      good = 0;
    end
    if (monitor.fall_edge < monitor.rise_edge || fall_after_end > 0) begin
      fail($sformatf("%s: laser_en fell %0.1f ns after the grant's end (start %h, length %0d TQ)",
                     name, 3.2 * fall_after_end, grants[g].start, grants[g].length));
      good = 0;
    end
    return good;
  endfunction

  // burst start at every phase of the TQ against the line clock
  task automatic test_tq_phase();
    logic [31:0] start;
    int llid;
    configure(33, 32);
    empty_grants_ahead();
    // frames too long for the grants below stay queued and are reported
    send_frame(1, 2, 400);
    send_frame(1, 1, 700);
    send_frame(1, 1, 500);
    send_frame(0, 0, 1000);
    wait_dma_idle();
    wait_line(100);
    for (int i = 0; i < 24; i++) begin
      if (i == 12) begin
        // the OLT moves the time by a fraction of a TQ; the phase counter follows
        phase_jump = 2;
        wait_line(30);
      end
      llid = (i % 3 == 2) ? 0 : 1 - (i % 2);
      start = grant_end() + 32'(81 + (i % 5));
      if ($signed(start - time_next) < 70)
        start = time_next + 81;
      offer_grant_at(llid, start, 60, (i % 3 != 2));
      wait_grants_taken();
    end
    wait_grants_done();
  endtask

  // forward step of the local time at the next TQ boundary, to the given captured time
  task automatic step_time_to(logic [31:0] target);
    #0.1;
    step_amount = int'(target - time_next) - 1;
    step_any = 1;
    step_armed = 1;
    do begin
      @(posedge clk_line);
      #0.1;
    end while (step_armed);
    if (time_next != target)
      fail($sformatf("the local time stepped to %h, not to %h", time_next, target));
  endtask

  // A grant with many planned frames is dropped at its start edge, and the grant behind it must still
  // start at the first edge whose captured time reaches its start and end by its end. A forward step
  // of the time drops it, either by bringing its start edge into a burst or, just after it was taken,
  // before its fit is done. The next grant's frames come after that fit has started, so that they are
  // never planned for the dropped grant.
  int drop_ahead_least = 1 << 30;
  int drop_ahead_latest = 0;
  bit [3:0] drop_ahead_phases = 0;

  task automatic drop_ahead_case(int index, bit before_fit, int dropped_length, int step_offset, int step_past, int next_distance,
                                 int next_llid, output bit passed);
    string name;
    string fall_words;
    string gap_words;
    int first;
    int dropped;
    int next;
    int guard;
    int discarded_before;
    int overlap_before;
    int late_before;
    int discarded;
    int gap;
    int late;
    int phase;
    bit setup_good;
    longint fall_after_end;
    logic [31:0] first_start;
    logic [31:0] dropped_start;
    passed = 0;
    if (before_fit)
      name = $sformatf("drop ahead %0d (grant of %0d TQ dropped before its fit was done, time stepped to its start + %0d, next grant for LLID index %0d %0d TQ behind its start)",
                       index, dropped_length, step_past, next_llid, next_distance);
    else
      name = $sformatf("drop ahead %0d (grant of %0d TQ dropped in a burst, time stepped %0d edges into the burst to its start + %0d, next grant for LLID index %0d %0d TQ behind its start)",
                       index, dropped_length, step_offset, step_past, next_llid, next_distance);

    // four long frames for the burst, 30 short ones for the grant that is dropped
    if (!before_fit)
      for (int f = 0; f < 4; f++)
        send_frame(0, f % 4, 890);
    for (int f = 0; f < 30; f++)
      send_frame(1, f % 4, $urandom_range(60, 100));
    wait_dma_idle();
    wait_line(100);
    discarded_before = dropped_frames;
    overlap_before = grants_overlap;
    late_before = grants_late;
    first = grants.size();
    setup_good = 1;

    if (!before_fit) begin
      first_start = time_next + 300;
      dropped_start = first_start + 1500;
      offer_grant_at(0, first_start, 1500, 0);
      offer_grant_at(1, dropped_start, dropped_length, 0);
      wait_grants_taken();
      dropped = first + 1;
      guard = 0;
      while (grants.size() > dropped && grants[dropped].fit_edge < 0 && guard < 200) begin
        @(posedge clk_line);
        guard++;
      end
    end
    else begin
      dropped_start = time_next + 62;
      offer_grant_at(1, dropped_start, dropped_length, 0);
      wait_grants_taken();
      dropped = first;
      step_time_to(dropped_start + 32'(step_past));
    end

    // the next grant and its frames
    for (int f = 0; f < 3; f++)
      send_frame(next_llid, f, $urandom_range(60, 250));
    wait_dma_idle();
    wait_line(60);
    offer_grant_at(next_llid, dropped_start + 32'(next_distance), 200, 0);
    wait_grants_taken();
    next = grants.size() - 1;
    if (next != dropped + 1 || dropped >= grants.size()) begin
      fail($sformatf("%s: %0d of %0d grants accepted", name, grants.size() - first, before_fit ? 2 : 3));
      setup_good = 0;
    end
    else if (!before_fit && grants[first].start_edge >= 0) begin
      fail($sformatf("%s: the burst started before the next grant was taken", name));
      setup_good = 0;
    end
    else if (!before_fit) begin
      while (!laser_en)
        @(posedge clk_line);
      wait_line(step_offset);
      step_time_to(dropped_start + 32'(step_past));
    end
    if (!setup_good) begin
      wait_grants_done();
      drain();
      return;
    end

    // a block that holds the next grant back sends its burst once the discards are done
    wait_grants_done();
    guard = 0;
    while (((grants[next].start_edge < 0 && monitor.edge_index < grants[dropped].leave_edge + 200) || laser_en || monitor.state != monitor.IDLE)
           && guard < 5000) begin
      @(posedge clk_line);
      guard++;
    end
    wait_line(4);

    // the drop intended
    discarded = dropped_frames - discarded_before;
    gap = before_fit ? 0 : grants[next].due_edge - grants[first].start_edge - grants[first].burst_cycles;
    if (!grants[dropped].dropped) begin
      fail($sformatf("%s: grant %0d was not dropped", name, dropped));
      setup_good = 0;
    end
    else if (before_fit ? grants_late == late_before : grants_overlap == overlap_before) begin
      fail($sformatf("%s: grant %0d was dropped, but not %s", name, dropped, before_fit ? "as late" : "for a burst at its start edge"));
      setup_good = 0;
    end
    else if (discarded < 20) begin
      fail($sformatf("%s: the dropped grant planned only %0d frames", name, discarded));
      setup_good = 0;
    end
    if (!before_fit && gap < 2) begin
      fail($sformatf("%s: the next grant's start edge came %0d edges after laser_en fell at the end of the burst, too close to tell", name, gap));
      setup_good = 0;
    end

    // both edges of laser_en for the next grant
    phase = int'(grants[next].due_fifths - 5 * longint'(grants[next].start));
    if (grants[next].due_edge >= 0 && phase >= 0 && phase < 4)
      drop_ahead_phases[phase] = 1;
    if (grants[next].start_edge < 0)
      fail($sformatf("%s: grant %0d, the next grant, had no burst", name, next));
    else begin
      passed = laser_in_window(name, next, late, fall_after_end) && setup_good;
      if (late != 0 && late > drop_ahead_latest)
        drop_ahead_latest = late;
      if (late != 0 && late < drop_ahead_least)
        drop_ahead_least = late;
      if (fall_after_end <= 0)
        fall_words = $sformatf("%0.1f ns before", -3.2 * fall_after_end);
      else
        fall_words = $sformatf("%0.1f ns after", 3.2 * fall_after_end);
      if (!before_fit)
        gap_words = $sformatf(", %0d edges after the burst", gap);
      $display("%s: %0d frames discarded; the next grant's start edge is %0d fifths of a TQ past its start%s; laser_en rose %0d edges after that edge and fell %s the grant's end",
               name, discarded, phase, gap_words, late, fall_words);
    end
    drain();
    // The discards go on after the last burst, one every 21 cycles while no burst is on, and at
    // most 64 frames are planned, so they are complete 64 x 21 cycles after it.
    wait_line(64 * 21 + 20);
    check_counters();
  endtask

  task automatic test_drop_ahead();
    // each case: dropped before its fit was done, the dropped grant's length, step edges into the
    // burst, TQ past the dropped grant's start that the step reaches, the next grant's start behind
    // that start, the next grant's LLID index
    int cases [16][6] = '{
      '{0, 200, 60, 1, 200, 0}, '{0, 200, 70, 2, 200, 0}, '{0, 200, 80, 3, 200, 0}, '{0, 200, 57, 1, 203, 0},
      '{0, 200, 40, 2, 240, 0}, '{0, 200, 45, 1, 320, 0}, '{0, 200, 65, 2, 201, 1}, '{0, 600, 40, 1, 600, 0},
      '{0, 600, 60, 2, 602, 0}, '{0, 600, 80, 3, 640, 0}, '{0, 600, 70, 2, 700, 1}, '{0, 600, 80, 3, 760, 0},
      '{1, 200, 0, 1, 200, 0}, '{1, 200, 0, 3, 263, 0}, '{1, 200, 0, 2, 230, 1}, '{1, 600, 0, 2, 600, 0}};
    int failed;
    bit passed;
    configure(40, 64);
    failed = 0;
    foreach (cases[i]) begin
      drop_ahead_case(i + 1, cases[i][0], cases[i][1], cases[i][2], cases[i][3], cases[i][4], cases[i][5], passed);
      if (!passed)
        failed++;
    end
    if (drop_ahead_phases != 4'b1111)
      fail($sformatf("drop ahead: the next grants' start edges fell at phases %b of the TQ, not at all four", drop_ahead_phases));
    if (failed > 0 && drop_ahead_least <= drop_ahead_latest)
      fail($sformatf("drop ahead: %0d of %0d cases failed, laser_en of the next grant rose %0d to %0d edges off its start edge", failed, $size(cases),
                     drop_ahead_least, drop_ahead_latest));
    else if (failed > 0)
      fail($sformatf("drop ahead: %0d of %0d cases failed", failed, $size(cases)));
    else
      $display("drop ahead: %0d of %0d cases passed", $size(cases), $size(cases));
  endtask

  // At most 64 frames are planned at a time, and a frame that has been sent or discarded no longer
  // counts. Grant B's 31 frames are dropped when a step of the time brings its start edge into A's
  // burst, and C then sends its 32 frames past those still to be discarded. D, taken while most of
  // B's frames still wait, must plan its REPORT and all 30 frames queued behind C, and E its REPORT.
  localparam int PLAN_ROOM_DROPPED = 31;
  localparam int PLAN_ROOM_SENT = 32;
  localparam int PLAN_ROOM_BEHIND = 30;

  // frames in a LLID's rings, from a snapshot taken now; in_burst tells whether the burst of grant g
  // was still on when the snapshot was complete
  task automatic queued_in_burst(int llid, int g, output int count, output bit in_burst);
    bit [31:0] status;
    bit [31:0] depth;
    int polls;
    register_write('h00C, 1);
    polls = 0;
    do begin
      register_read('h00C, status);
      polls++;
    end while ((status & 3) != 0 && polls < 20);
    if (polls >= 20)
      fail($sformatf("SNAPSHOT stays busy: %h", status));
    in_burst = monitor.state == monitor.IN_BURST && monitor.burst_grant == g;
    count = 0;
    for (int p = 0; p < 4; p++) begin
      register_read('h300 + 4 * (4 * llid + p), depth);
      count += int'(depth);
    end
  endtask

  task automatic plan_room_case(int index, int step_offset, int step_past, int phase, output bit passed);
    string name;
    string c_words;
    string d_words;
    string time_words;
    string report_words;
    string e_words;
    int a;
    int b;
    int c;
    int d;
    int e;
    int guard;
    int overlap_before;
    int discarded_before;
    int planned_for_b;
    int waiting_at_c;
    int waiting_at_d;
    int c_end_edge;
    int first_behind;
    realtime last_settled;
    int late;
    bit setup_good;
    bit c_on_time;
    bit c_snapshot_in_burst;
    bit d_snapshot_in_burst;
    longint fall_after_end;
    logic [31:0] start_a;
    logic [31:0] start_b;
    passed = 0;
    setup_good = 1;
    name = $sformatf("plan room %0d (time stepped %0d edges into A's burst to B's start + %0d, D taken at phase %0d)", index, step_offset, step_past, phase);

    // A's frame and B's frames
    register_write('h010, 255);
    commit(1);
    send_frame(0, 3, $urandom_range(60, 80));
    for (int f = 0; f < PLAN_ROOM_DROPPED; f++)
      send_frame(1, f % 4, $urandom_range(60, 80));
    wait_dma_idle();
    wait_line(60);
    overlap_before = grants_overlap;
    discarded_before = dropped_frames;
    a = grants.size();
    b = a + 1;
    c = a + 2;
    d = a + 3;
    e = a + 4;

    // A at SYNC_CYCLES 255, B at 32
    start_a = time_next + 700;
    start_b = start_a + 400;
    offer_grant_at(0, start_a, 400, 0);
    wait_grants_taken();
    register_write('h010, 32);
    commit(1);
    offer_grant_at(1, start_b, 230, 0);
    wait_grants_taken();

    // C's frames come after A's fit, so that A plans only its own
    guard = 0;
    while (grants.size() > a && grants[a].fit_edge < 0 && guard < 200) begin
      @(posedge clk_line);
      guard++;
    end
    for (int f = 0; f < PLAN_ROOM_SENT; f++)
      send_frame(0, f % 4, $urandom_range(60, 80));
    wait_dma_idle();
    wait_line(60);
    offer_grant_at(0, start_b + 230, 280, 0);
    wait_grants_taken();
    if (grants.size() != a + 3 || grants[a].start_edge >= 0) begin
      fail($sformatf("%s: %0d of 3 grants accepted before A's burst", name, grants.size() - a));
      wait_grants_done();
      drain();
      return;
    end

    // B's start edge brought into A's burst
    while (!laser_en)
      @(posedge clk_line);
    wait_line(step_offset);
    step_time_to(start_b + 32'(step_past));

    // frames for D while C's burst is on
    guard = 0;
    while (grants[c].start_edge < 0 && !grants[c].empty && !grants[c].dropped && guard < 2000) begin
      @(posedge clk_line);
      guard++;
    end
    first_behind = frames.size();
    for (int f = 0; f < PLAN_ROOM_BEHIND; f++)
      send_frame(0, 3 - f % 4, $urandom_range(60, 80));
    waiting_at_c = -1;
    c_snapshot_in_burst = 0;
    if (grants[c].start_edge >= 0)
      queued_in_burst(1, c, waiting_at_c, c_snapshot_in_burst);
    guard = 0;
    while (grants[c].start_edge >= 0 && grants[c].burst_blocks < 0 && guard < 2000) begin
      @(posedge clk_line);
      guard++;
    end
    c_end_edge = monitor.edge_index;
    wait_line(4);
    c_on_time = 0;
    if (grants[c].start_edge >= 0)
      c_on_time = laser_in_window($sformatf("%s, grant C", name), c, late, fall_after_end);
    wait_dma_idle();

    // D about 65 cycles after C's burst, once its frames are surely published, at the chosen
    // phase; E four cycles behind it
    last_settled = 0;
    for (int i = first_behind; i < frames.size(); i++)
      if (frames[i].settled_time > last_settled)
        last_settled = frames[i].settled_time;
    while (monitor.edge_index < c_end_edge + 60 || $realtime < last_settled + PUBLISH_MARGIN)
      @(posedge clk_line);
    do begin
      @(posedge clk_line);
      #0.1;
    end while ((mpcp_fifths + 4) % 5 != phase);
    offer_grant(0, 80, 500, 1);
    wait_grants_taken();
    wait_line(3);
    offer_grant_at(1, last_taken_start + 510, 100, 1);
    wait_grants_taken();
    if (grants.size() != a + 5) begin
      fail($sformatf("%s: %0d of 5 grants accepted", name, grants.size() - a));
      wait_grants_done();
      drain();
      return;
    end

    // B's frames still waiting, counted while D's burst is on and the discard is held
    guard = 0;
    while (grants[d].start_edge < 0 && !grants[d].empty && guard < 400) begin
      @(posedge clk_line);
      guard++;
    end
    waiting_at_d = -1;
    d_snapshot_in_burst = 0;
    if (grants[d].start_edge >= 0)
      queued_in_burst(1, d, waiting_at_d, d_snapshot_in_burst);
    wait_grants_done();

    // the setup intended
    planned_for_b = dropped_frames - discarded_before;
    if (grants[a].frame_ids.size() != 1) begin
      fail($sformatf("%s: A's burst carried %0d frames, expected 1", name, grants[a].frame_ids.size()));
      setup_good = 0;
    end
    if (!grants[b].dropped || grants_overlap != overlap_before + 1) begin
      fail($sformatf("%s: B was not dropped for A's burst at its start edge (GRANTS_OVERLAP up by %0d)", name, grants_overlap - overlap_before));
      setup_good = 0;
    end
    else if (planned_for_b != PLAN_ROOM_DROPPED) begin
      fail($sformatf("%s: B planned %0d frames, expected %0d", name, planned_for_b, PLAN_ROOM_DROPPED));
      setup_good = 0;
    end
    if (grants[c].start_edge < 0) begin
      fail($sformatf("%s: C had no burst", name));
      setup_good = 0;
    end
    else if (!c_on_time)
      setup_good = 0;
    else if (grants[c].frame_ids.size() != PLAN_ROOM_SENT) begin
      fail($sformatf("%s: C's burst carried %0d frames, expected %0d", name, grants[c].frame_ids.size(), PLAN_ROOM_SENT));
      setup_good = 0;
    end
    if (grants[d].taken_edge - c_end_edge > 80) begin
      fail($sformatf("%s: D was taken %0d edges after C's burst, expected about 65", name, grants[d].taken_edge - c_end_edge));
      setup_good = 0;
    end
    // too few of B's frames left to show whether C's sent frames still hold entries
    if (grants[d].start_edge < 0 || waiting_at_d + PLAN_ROOM_SENT + PLAN_ROOM_BEHIND + 1 <= 64) begin
      fail($sformatf("%s: only %0d of B's frames were still to be discarded at D's start edge", name, waiting_at_d));
      setup_good = 0;
    end

    // the room that D and E find
    passed = setup_good;
    report_words = "and a REPORT";
    if (!grants[d].has_report)
      report_words = "and no REPORT";
    if (grants[d].start_edge < 0 || !grants[d].has_report || grants[d].frame_ids.size() != PLAN_ROOM_BEHIND) begin
      fail($sformatf("%s: D's burst carried %0d of %0d frames %s, with %0d of B's frames still to be discarded at its start (%0d planned with D's, at most 64)",
                     name, grants[d].frame_ids.size(), PLAN_ROOM_BEHIND, report_words, waiting_at_d, waiting_at_d + PLAN_ROOM_BEHIND + 1));
      passed = 0;
    end
    if (grants[e].start_edge < 0)
      e_words = "no burst";
    else if (!grants[e].has_report)
      e_words = "a burst without it";
    else
      e_words = "its REPORT";
    if (grants[e].start_edge < 0 || !grants[e].has_report) begin
      fail($sformatf("%s: E asked for a REPORT and had %s", name, e_words));
      passed = 0;
    end

    // The snapshots are taken once C's and D's bursts have started, when no discard runs. One
    // that is complete only after the burst may have missed a later discard.
    c_words = "";
    if (!c_snapshot_in_burst)
      c_words = " or fewer";
    time_words = "on time";
    if (!c_on_time)
      time_words = "late";
    d_words = "";
    if (!d_snapshot_in_burst)
      d_words = " or more";
    $display("%s: B dropped with %0d frames, %0d%s discarded before C's start, C sent %0d %s; D taken %0d edges after C's burst with %0d%s of B's frames still to be discarded; D sent %0d frames %s, E %s",
             name, planned_for_b, PLAN_ROOM_DROPPED - waiting_at_c, c_words, grants[c].frame_ids.size(), time_words,
             grants[d].taken_edge - c_end_edge, waiting_at_d, d_words, grants[d].frame_ids.size(), report_words, e_words);
    drain();
    // the discards go on after the last burst, one every 21 cycles while no burst is on
    wait_line(64 * 21 + 20);
    check_counters();
  endtask

  task automatic test_plan_room();
    // each case: step edges into A's burst, TQ past B's start that the step reaches, phase of D's take
    int cases [4][3] = '{'{40, 1, 0}, '{55, 2, 2}, '{70, 3, 4}, '{80, 1, 1}};
    int failed;
    bit passed;

    // empty queues, with any earlier discard complete
    wait_grants_done();
    drain();
    wait_line(64 * 21 + 20);
    configure(255, 64);
    failed = 0;
    foreach (cases[i]) begin
      plan_room_case(i + 1, cases[i][0], cases[i][1], cases[i][2], passed);
      if (!passed)
        failed++;
    end
    if (failed > 0)
      fail($sformatf("plan room: %0d of %0d cases failed", failed, $size(cases)));
    else
      $display("plan room: %0d of %0d cases passed", $size(cases), $size(cases));
  endtask

  // drops of every kind in mid-traffic, a quota flood and a full ring
  int longest_stall = 0;
  int longest_release_wait = 0;

  task automatic test_drops();
    int stall;
    int sent_before [LLIDS];
    bit flood_done;
    realtime stall_start;
    int release_stall;
    int frames_counted;
    configure(40, 64);

    // a disabled client
    register_write('h004, 1);
    commit(2);
    send_frame(0, 0, 100);
    send_frame(1, 3, 1996);
    wait_dma_idle();
    register_write('h004, 3);
    commit(2);

    // oversize, out-of-range LLID and runt frames in mid-traffic
    fork
      traffic_process();
      grant_process();
    join_none
    traffic_mask = 'h3;
    grant_mask = 'h3;
    traffic_on = 1;
    grants_on = 1;
    for (int i = 0; i < 14; i++) begin
      wait_line($urandom_range(50, 300));
      traffic_on = 0;
      while (dma_queue.size() > 0)
        @(posedge clk_client);
      // An LLID that holds all 64 pages fails the quota check first, at any page-start beat, so
      // the frame goes in only when its LLID has room for the 16 pages that an oversize frame
      // takes before its length is known.
      while (outstanding_pages(i % 2) > PAGES - 17)
        @(posedge clk_client);
      case (i % 7)
        0: send_frame(i % 2, 1, 1997);
        1: send_frame(i % 2, 2, 2000 + $urandom_range(100));
        2: for (int llid = LLIDS + i % 2; llid < 8; llid += 2)
          send_frame(llid, llid % 4, 100);
        3: send_frame(LLIDS + i % 2, 3, 2100);
        4: send_frame(i % 2, 0, 59);
        5: send_frame(i % 2, 0, $urandom_range(1, 16));
        default: send_frame(i % 2, 3, 4000);
      endcase
      traffic_on = 1;
    end
    traffic_on = 0;
    wait_dma_idle();
    grants_on = 0;
    drain();
    wait_grants_done();

    // a page quota reached by one LLID: LLID 1 gets no grant while it fills
    register_write('h060 + 4 * 1, 6);
    commit(2);
    send_frame(1, 0, 300);
    send_frame(1, 1, 300);
    send_frame(1, 2, 300, EXPECT_DROP, DROP_QUOTA);
    send_frame(1, 0, 60, EXPECT_DROP, DROP_QUOTA);
    wait_dma_idle();

    // a full descriptor ring: 33 one-page frames for one queue
    register_write('h060, 64);
    commit(2);
    for (int i = 0; i < RING_DEPTH; i++)
      send_frame(0, 1, 60 + $urandom_range(60));
    send_frame(0, 1, 80, EXPECT_DROP, DROP_RING);
    wait_dma_idle();
    wait_line(100);
    drain();
    wait_grants_done();

    // LLID 0 floods its quota with small grants while LLID 1 keeps its rate
    register_write('h060, 8);
    register_write('h060 + 4 * 1, 64);
    commit(2);
    for (int llid = 0; llid < LLIDS; llid++)
      sent_before[llid] = bytes_seen[llid];
    longest_stall = 0;
    longest_release_wait = 0;
    stall = 0;
    stall_start = 0;
    release_stall = -1;
    frames_counted = frames_sent;
    flood_done = 0;
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          if (i % 3 == 0)
            for (int f = 0; f < 5; f++)
              send_frame(0, $urandom_range(3), 200, EXPECT_MAYBE, DROP_QUOTA);
          else
            send_frame(1, $urandom_range(3), $urandom_range(60, 1500));
          while (dma_queue.size() > 0)
            @(posedge clk_client);
        end
        wait_dma_idle();
        flood_done = 1;
      end
      begin
        while (!flood_done) begin
          grant_after(0, 60, 0, 1, 70);
          grant_after(0, 60, 0, 1, 70);
          grant_after(1, length_for_blocks(outstanding_blocks(1), 4), 0, 1, 70);
          grant_after(1, length_for_blocks(REPORT_COST + frame_cost(1500), 4), 1, 1, 70);
        end
      end
      // A wait for a page is backpressure, and its length follows the grants. LLID 0 may hold only
      // its quota, so the rest of the buffer must be LLID 1's, and the wait must end soon after a
      // burst that started during it has carried frames, since that burst released their pages.
      begin
        while (!flood_done) begin
          @(posedge clk_client);
          if (s_axis_tvalid && !s_axis_tready) begin
            if (stall == 0) begin
              stall_start = $realtime;
              release_stall = -1;
            end
            stall++;
          end
          else
            stall = 0;
          if (stall > longest_stall)
            longest_stall = stall;
          if (frames_sent != frames_counted) begin
            frames_counted = frames_sent;
            if (stall > 0 && release_stall < 0 && monitor.burst_grant >= 0 && grants[monitor.burst_grant].start_time > stall_start)
              release_stall = stall;
          end
          if (stall == PAGE_WAIT_CYCLES && outstanding_pages(1) + page_quota[0] < PAGES)
            fail($sformatf("the DMA waits for a page while LLID 1 holds at most %0d pages and LLID 0 a quota of %0d",
                           outstanding_pages(1), page_quota[0]));
          if (release_stall >= 0 && stall - release_stall > longest_release_wait)
            longest_release_wait = stall - release_stall;
          if (release_stall >= 0 && stall - release_stall == RELEASE_READY_CYCLES)
            fail($sformatf("the DMA still waits for a page %0d client cycles after a burst released pages", RELEASE_READY_CYCLES));
        end
      end
    join
    wait_grants_done();
    $display("flood: longest stall of the DMA %0d client cycles, at most %0d after a burst released pages", longest_stall, longest_release_wait);
  endtask

  // bursts of chosen sizes: full and shortened codewords in both lanes
  task automatic codeword_burst(int llid, int lengths [$], bit report, int sync);
    int blocks;
    int g;
    if (sync != sync_setting) begin
      register_write('h010, sync);
      commit(1);
    end
    blocks = report ? REPORT_COST : 0;
    foreach (lengths[i]) begin
      send_frame(llid, 3 - (i % 4 == 3 ? 1 : 0), lengths[i]);
      blocks += frame_cost(lengths[i]);
    end
    wait_dma_idle();
    wait_line(100);
    grant_after(llid, length_for_blocks(blocks, 0), report, 2, 80);
    g = grants.size() - 1;
    wait_grants_done();
    if (grants[g].burst_blocks != blocks)
      fail($sformatf("burst of grant %0d has %0d data blocks, expected %0d", g, grants[g].burst_blocks, blocks));
  endtask

  task automatic test_codewords();
    int lengths [$];
    int blocks;
    configure(32, 64);
    codeword_burst(0, '{60}, 0, 32);
    codeword_burst(1, '{188}, 0, 32);
    codeword_burst(0, '{400}, 0, 32);
    codeword_burst(1, '{416}, 0, 32);
    codeword_burst(0, '{1996, 60, 1996, 60, 1996, 60}, 0, 32);
    codeword_burst(1, '{60, 60, 60, 60, 60, 60, 60, 60, 60, 60}, 1, 32);
    codeword_burst(0, '{1996, 1996, 1996}, 1, 31);
    codeword_burst(1, '{1514, 64, 1200}, 1, 255);
    codeword_burst(0, '{61, 62, 63, 64, 65, 66, 67, 68}, 0, 40);
    for (int d = 2; d <= 26; d += 6) begin
      lengths.delete();
      lengths.push_back(16 * (27 + d) / 2 - 30);
      codeword_burst((d / 6) % LLIDS, lengths, 0, 32 + d);
    end

    // a grant that fits the queue exactly, then one block pair short
    lengths = '{1000, 300, 60};
    blocks = 0;
    foreach (lengths[i]) begin
      send_frame(0, 3, lengths[i]);
      blocks += frame_cost(lengths[i]);
    end
    wait_dma_idle();
    wait_line(100);
    grant_after(0, length_for_blocks(blocks, 0) - 1, 0, 2, 80);
    wait_grants_done();
    if (grants[grants.size() - 1].burst_blocks != blocks - frame_cost(60))
      fail("a grant one TQ short of the queue did not leave the last frame");
  endtask

  // The reference model's burst from its known-answer file, sent through the block and compared
  // word for word. Its last codeword is shortened to 13 blocks. The case's LLID index becomes the
  // last LLID of this build.
  task automatic model_burst();
    int case_llid;
    int count;
    int word;
    int length;
    int g;
    logic [31:0] start;
    bit [7:0] bytes [$];
    load_vectors("tests/cases/burst.hex", 10);
    case_llid = int'(vectors[4][50:48]);
    register_write('h010, 32'(vectors[0][7:0]));
    register_write('h018, vectors[1][31:0]);
    register_write('h01C, 32'(vectors[1][57:32]));
    register_write('h020, vectors[2][31:0]);
    register_write('h024, 32'(vectors[2][47:32]));
    register_write('h040 + 4 * (LLIDS - 1), 32'(vectors[3][16 * case_llid +: 16]));
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 2; k++)
        register_write('h100 + 8 * (4 * (LLIDS - 1) + p) + 4 * k, 32'(vectors[5][32 * p + 16 * k +: 16]));
    commit(1);

    count = int'(vectors[6]);
    word = 9;
    for (int f = 0; f < count; f++) begin
      length = int'(vectors[word][10:0]);
      if (int'(vectors[word][13:11]) != case_llid)
        fail("the reference burst has frames of another LLID");
      bytes.delete();
      for (int b = 0; b < length; b++)
        bytes.push_back(vectors[word + 1 + b / 16][8 * (b % 16) +: 8]);
      send_custom_frame(LLIDS - 1, int'(vectors[word][15:14]), bytes);
      word += 1 + (length + 15) / 16;
    end
    model_words.delete();
    for (int c = 0; c < int'(vectors[8]); c++)
      model_words.push_back(vectors[word + c]);
    wait_dma_idle();
    wait_line(100);

    // the REPORT carries the start time, so the local time is stepped to just before it
    start = vectors[4][31:0];
    step_amount = int'(start - 32'd150 - time_next);
    step_any = 1;
    step_armed = 1;
    while (step_armed)
      @(posedge clk_line);
    wait_line(10);
    model_grant = grants.size();
    offer_grant_at(LLIDS - 1, start, int'(vectors[4][47:32]), vectors[4][52]);
    wait_grants_done();
    g = grants.size() - 1;
    if (model_grant >= 0)
      fail("the reference model's grant gave no burst");
    else if (grants[g].burst_blocks != int'(vectors[7]))
      fail($sformatf("the reference model's grant gave %0d data blocks, the model %0d", grants[g].burst_blocks, vectors[7]));
    drain();
  endtask

  // A frame that fills a grant's data blocks exactly, so that the end-of-burst delimiter lands in
  // the last slot that the fit allows. Then a frame 10 blocks shorter and a minimum frame, which
  // would fit only if the fit allowed two blocks more. A frame of 8 (N - 3) - 4 bytes costs N blocks.
  task automatic fill_grant(int llid, int length, bit report, int expected);
    int first;
    int rounds;
    first = grants.size();
    rounds = ((report ? expected - REPORT_COST : expected) - 10 >= frame_cost(60)) ? 2 : 1;
    for (int round = 0; round < rounds; round++) begin
      send_frame(llid, 2, 8 * ((report ? expected - REPORT_COST : expected) - 3 - 10 * round) - 4);
      if (round == 1)
        send_frame(llid, 1, 60);
      wait_dma_idle();
      wait_line(60);
      grant_after(llid, length, report, 2, 80);
    end
    if (rounds > 1)
      grant_after(llid, length_for_blocks(frame_cost(60), 0), 0, 2, 80);
    wait_grants_done();
    for (int round = 0; round < rounds; round++)
      if (grants[first + round].burst_blocks != expected - 10 * round)
        fail($sformatf("grant of %0d TQ at SYNC_CYCLES %0d: %0d data blocks, expected %0d", length, sync_cycles(),
                       grants[first + round].burst_blocks, expected - 10 * round));
  endtask

  // Burst of short frames: 92 bytes with the FCS cost 14 blocks, of which only one is idle, so the
  // elastic buffer rises fastest and the MAC must pace every frame
  task automatic short_frames(int count, bit report);
    int g;
    int bubbles_before;
    int blocks;
    for (int f = 0; f < count; f++)
      send_frame(0, 3 - f % 4, 88);
    wait_dma_idle();
    wait_line(100);
    bubbles_before = burst_bubbles;
    blocks = (report ? REPORT_COST : 0) + count * frame_cost(88);
    grant_after(0, length_for_blocks(blocks, 0), report, 2, 80);
    g = grants.size() - 1;
    wait_grants_done();
    take_snapshot();
    $display("short frames: %0d frames of 88 bytes, %0d data blocks in %0d cycles, %0d bubbles, elastic high water %0d",
             grants[g].frame_ids.size(), grants[g].burst_blocks, grants[g].burst_cycles, burst_bubbles - bubbles_before, counter['h25C]);
    if (grants[g].burst_blocks != blocks || grants[g].frame_ids.size() != count)
      fail($sformatf("short frames: %0d frames in %0d data blocks, expected %0d in %0d", grants[g].frame_ids.size(), grants[g].burst_blocks,
                     count, blocks));
    if (burst_bubbles != bubbles_before)
      fail($sformatf("short frames: %0d bubbles", burst_bubbles - bubbles_before));
    drain();
  endtask

  // REPORT values with each threshold just below, at and above its queue's value, then far above
  // it with one high bit set, so that every threshold bit that decides the minimum is seen
  task automatic report_thresholds();
    int lengths [4] = '{1996, 1000, 500, 200};
    int reported [4];
    int threshold_value;
    int g;
    for (int p = 0; p < 4; p++) begin
      send_frame(1, p, lengths[p]);
      reported[p] = (2 * frame_cost(lengths[p]) + 4) / 5;
    end
    wait_dma_idle();
    wait_line(100);
    for (int round = 0; round < 12; round++) begin
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 2; k++) begin
          case (round)
            0: threshold_value = reported[p] - 1;
            1: threshold_value = reported[p];
            2: threshold_value = reported[p] + 1;
            default: threshold_value = (1 << (round + 4)) + 2 * p + k;
          endcase
          register_write('h100 + 8 * (4 + p) + 4 * k, threshold_value);
        end
      commit(1);
      grant_after(1, length_for_blocks(REPORT_COST, 0), 1, 2, 80);
      g = grants.size() - 1;
      wait_grants_done();
      if (!grants[g].has_report || grants[g].burst_blocks != REPORT_COST)
        fail($sformatf("REPORT round %0d: no burst with the REPORT alone", round));
      else
        for (int p = 0; p < 4; p++)
          for (int k = 0; k < 2; k++)
            if (grants[g].report_values[p][k] != ((threshold[4 + p][k] < reported[p]) ? threshold[4 + p][k] : reported[p]))
              fail($sformatf("REPORT round %0d: priority %0d set %0d is %0d with threshold %0d and %0d TQ queued",
                             round, p, k, grants[g].report_values[p][k], threshold[4 + p][k], reported[p]));
    end
  endtask

  task automatic test_fit_edges();
    int g;
    int sync;
    int data_blocks;
    configure(32, 64);
    model_burst();

    // 42 TQ at SYNC_CYCLES 32: G = 103, C = 19, F = 37 and D = 29, so P = 28 is a full codeword and
    // one of a single block, with or without the REPORT
    register_write('h010, 32);
    commit(1);
    if (grant_data_blocks(42, 32) != 29)
      fail("the bench's grant fit does not give D = 29 for 42 TQ");
    fill_grant(0, 42, 0, 28);
    fill_grant(1, 42, 1, 28);
    g = grants.size() - 1;
    while (g > 0 && grants[g].length != 42)
      g--;
    $display("last codeword of one block: %0d data blocks in %0d cycles", grants[g].burst_blocks, grants[g].burst_cycles);

    // every length from 40 to 140 TQ in steps of 5 to 7, filled to the largest even count
    for (int i = 0; i < 2; i++) begin
      sync = (i == 0) ? 32 : 41;
      register_write('h010, sync);
      commit(1);
      for (int length = 40 + i; length <= 140; length += 5 + (length % 3)) begin
        data_blocks = grant_data_blocks(length, sync);
        data_blocks -= data_blocks % 2;
        if (data_blocks >= 12)
          fill_grant((length / 5) % LLIDS, length, data_blocks >= 24 && length % 2 == 0, data_blocks);
      end
    end

    register_write('h010, 32);
    commit(1);
    short_frames(56, 1);
    short_frames(32, 0);
    report_thresholds();
  endtask

  task automatic wait_commit_idle();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_read('h008, status);
      polls++;
    end while ((status & 32'hF) != 0 && polls < 20);
    if (polls >= 20)
      fail($sformatf("COMMIT stays busy after a reset: %h", status));
  endtask

  // a burst with the REPORT alone for a grant that the DMA's frames cannot reach; returns the grant
  task automatic report_burst(int llid, output int g);
    grant_after(llid, length_for_blocks(REPORT_COST, 0), 1, 2, 80);
    g = grants.size() - 1;
    wait_grants_done();
  endtask

  function automatic void expect_sync(int g, string what);
    $display("%s: %0d sync-pattern cycles, SYNC_CYCLES %0d", what, grants[g].sync_seen, sync_cycles());
    if (grants[g].burst_blocks <= 0 || grants[g].sync_seen != sync_cycles())
      fail($sformatf("%s: %0d sync-pattern cycles in a burst of %0d data blocks, expected %0d", what, grants[g].sync_seen,
                     grants[g].burst_blocks, sync_cycles()));
  endfunction

  // Each of the line and client resets alone: the domain gets its configuration back, also what was
  // written during the reset, and takes no grant or frame before that. The ingress takes the first
  // complete frame after a client reset and after power-up, and discards only the tail of a frame
  // that a flush cut.
  task automatic test_resets_alone();
    int g;
    int accepted_before;
    int quota_before;

    // a frame before the first commit is taken whole and dropped while the client is disabled
    send_frame(0, 1, 100);
    wait_dma_idle();
    take_snapshot();
    if (counter['h204] != 1)
      fail($sformatf("the first frame after power-up: DROP_DISABLED reads %0d, expected 1", counter['h204]));
    configure(50, 64);

    // line reset alone with a grant held through it: taken only with the configuration back, so
    // the burst has the committed sync pattern, LLID value, source address and seed
    send_frame(1, 3, 200);
    wait_dma_idle();
    wait_line(60);
    take_snapshot();
    accepted_before = counter['h240];
    fork
      assert_line_reset(6 * 12.8 + 2.9);
      begin
        #(3.0);
        offer_grant(1, 150, length_for_blocks(REPORT_COST, 0), 1);
      end
    join
    wait_grants_done();
    g = grants.size() - 1;
    if (grants.size() == 0 || grants[g].taken_edge < monitor.line_reset_edge)
      fail("the grant held through the line reset was not accepted");
    else
      expect_sync(g, "grant held through a line reset");

    // the frame sent before the line reset was flushed; a frame after it is taken whole
    send_frame(1, 2, 300);
    wait_dma_idle();
    wait_line(60);
    grant_after(1, length_for_blocks(frame_cost(300), 2), 0, 2, 80);
    wait_grants_done();
    expect_sync(grants.size() - 1, "burst after a line reset");

    // registers written during a long line reset, one of them committed then too
    fork
      assert_line_reset(3000.0);
      begin
        #(20.0);
        register_write('h010, 60);
        register_write('h040 + 4 * 1, 32'h5A01);
        register_write('h104 + 8 * 5, 7);
        register_write('h010, 61);
        register_write('h008, 1);
      end
    join
    wait_commit_idle();
    send_frame(1, 2, 500);
    wait_dma_idle();
    wait_line(60);
    report_burst(1, g);
    expect_sync(g, "REPORT after SYNC_CYCLES was written during a line reset");
    drain();

    // client reset alone: the committed page quota still holds after it, and the frame that the DMA
    // holds through the reset is the first one taken
    register_write('h060 + 4 * 1, 3);
    commit(2);
    wait_dma_idle();
    fork
      assert_client_reset(6 * 12.0 + 4.1);
      begin
        #(3.0);
        send_frame(1, 1, 300);
        send_frame(1, 1, 100, EXPECT_DROP, DROP_QUOTA);
        send_frame(0, 1, 100);
      end
    join
    wait_dma_idle();
    take_snapshot();
    if (counter['h200] != 2 || counter['h210] != 1 || counter['h204] != 0)
      fail($sformatf("after a client reset with PAGE_QUOTA[1] = 3: %0d frames accepted, %0d over quota, %0d disabled; expected 2, 1 and 0",
                     counter['h200], counter['h210], counter['h204]));
    drain();

    // a quota written during a long client reset limits the pages after it
    fork
      assert_client_reset(3000.0);
      begin
        #(20.0);
        register_write('h060, 2);
        send_frame(0, 2, 200);
        send_frame(0, 2, 300, EXPECT_DROP, DROP_QUOTA);
      end
    join
    wait_dma_idle();
    take_snapshot();
    if (counter['h200] != 1 || counter['h210] != 1)
      fail($sformatf("after PAGE_QUOTA[0] = 2 was written during a client reset: %0d frames accepted, %0d over quota; expected 1 and 1",
                     counter['h200], counter['h210]));
    drain();
    register_write('h060, 64);
    register_write('h060 + 4 * 1, 64);
    commit(2);

    // client reset in mid-frame: the DMA abandons the cut frame, and the next frame is sent whole
    send_frame(0, 0, 1996);
    while (!(dma_current >= 0 && dma_beat > 40))
      @(posedge clk_client);
    assert_client_reset(6 * 12.0 + 4.1);
    send_frame(0, 0, 400);
    wait_dma_idle();
    drain();

    // line reset with the DMA idle between frames, then with the next frame's first beat waiting:
    // both following frames are sent whole
    send_frame(1, 3, 250);
    wait_dma_idle();
    assert_line_reset(6 * 12.8 + 2.9);
    send_frame(1, 3, 250);
    wait_dma_idle();
    fork
      assert_line_reset(6 * 12.8 + 2.9);
      begin
        #(3.0);
        send_frame(1, 3, 260);
      end
    join
    wait_dma_idle();

    // line reset in mid-frame: only the tail of the cut frame is discarded
    send_frame(1, 1, 1996);
    while (!(dma_current >= 0 && dma_beat > 40))
      @(posedge clk_client);
    assert_line_reset(6 * 12.8 + 2.9);
    send_frame(1, 1, 120);
    wait_dma_idle();
    drain();
  endtask

  // the register ring
  task automatic test_ring();
    int unmapped [$] = '{'h002, 'h028, 'h03C, 'h080, 'h0FC, 'h101, 'h21C, 'h220, 'h23C, 'h260, 'h2FC, 'h300 + 4 * QUEUES,
                         'h33C + 4 * QUEUES, 'h3FC, 'h400, 'h1000, 'h1100, 'h1300, 'hFFFC};
    bit [31:0] data;
    bit [7:0] packet [8];
    bit [7:0] second [8];
    bit [7:0] response [8];
    int received;

    // test mode bypasses the reset synchronizers: the ring node still answers, the laser stays off
    test_mode = 1;
    register_expect('h000, 32'h5554_5801, "ID in test mode");
    if (laser_en)
      fail("laser_en high in test mode");
    test_mode = 0;

    // reset values
    register_expect('h000, 32'h5554_5801, "ID");
    register_expect('h008, 0, "COMMIT");
    register_expect('h00C, 0, "SNAPSHOT");
    foreach (shadow[a])
      register_expect(a, shadow[a], "reset value");
    for (int a = 'h200; a <= 'h218; a += 4)
      register_expect(a, 0, "counter before the first snapshot");
    for (int a = 'h240; a <= 'h25C; a += 4)
      register_expect(a, 0, "counter before the first snapshot");
    for (int q = 0; q < QUEUES; q++)
      register_expect('h300 + 4 * q, 0, "QUEUE_DEPTH before the first snapshot");

    // reserved bits read as zero
    foreach (shadow[a]) begin
      register_write(a, 32'hFFFF_FFFF);
      register_expect(a, register_mask(a), "all ones written");
      data = $urandom;
      register_write(a, data);
      register_expect(a, data & register_mask(a), "random value written");
    end
    register_write('h000, 32'h1234_5678);
    register_expect('h000, 32'h5554_5801, "ID after a write");

    // unmapped addresses come back unchanged
    if (LLIDS < 8)
      unmapped = {unmapped, 'h040 + 4 * LLIDS, 'h05C, 'h060 + 4 * LLIDS, 'h07C, 'h100 + 8 * QUEUES, 'h104 + 8 * QUEUES, 'h1FC};
    foreach (unmapped[i])
      for (int operation = 1; operation <= 2; operation++) begin
        packet_for(NODE, operation, unmapped[i], $urandom, packet);
        packet[7] = 8'(i % 2);
        ring_raw(packet, 8, response, received);
        if (received != 8 || response != packet)
          fail($sformatf("request %0d to unmapped address %h came back changed: %p", operation, unmapped[i], response));
      end

    // other nodes and other operations are forwarded unchanged
    for (int node = 0; node < 16; node++)
      for (int operation = 0; operation < 8; operation++) begin
        if (node == NODE && (operation == 1 || operation == 2))
          continue;
        if (node % 5 != 0 && operation % 3 != 0 && node != NODE)
          continue;
        packet_for(node, operation, 'h020, $urandom, packet);
        ring_raw(packet, 8, response, received);
        if (received != 8 || response != packet)
          fail($sformatf("packet for node %0d operation %0d came back changed: %p", node, operation, response));
      end
    register_expect('h020, shadow['h020], "MAC_SA_LO after packets for other nodes");

    // a packet cut short is forwarded as it came and has no effect
    packet_for(NODE, 1, 'h020, 32'hDEAD_BEEF, packet);
    ring_raw(packet, 5, response, received);
    if (received != 5 || response[0:4] != packet[0:4])
      fail($sformatf("a cut packet came back as %0d bytes %p", received, response));
    register_expect('h020, shadow['h020], "MAC_SA_LO after a cut write");

    // two packets one idle cycle apart
    packet_for(NODE, 1, 'h024, 32'h0000_ABCD, packet);
    packet_for(NODE, 2, 'h024, 0, second);
    ring_bytes.delete();
    ring_packet_lengths.delete();
    ring_send(packet, 8);
    ring_send(second, 8);
    repeat (4)
      @(posedge clk_ring);
    if (ring_packet_lengths.size() != 2 || ring_bytes.size() != 16 || ring_bytes[13] != 8'hAB || ring_bytes[14] != 8'hCD || ring_bytes[15] != 8'h01)
      fail($sformatf("two packets one cycle apart came back as %p", ring_bytes));
    shadow['h024] = 32'hABCD;

    // commit outcome: a configuration is used only after its commit
    configure(36, 32);
    register_expect('h008, 0, "COMMIT after the commit is done");
    register_write('h010, 50);
    send_frame(1, 0, 500);
    wait_dma_idle();
    wait_line(100);
    grant_after(1, length_for_blocks(outstanding_blocks(1) + REPORT_COST, 0), 1, 2, 80);
    wait_grants_done();
    commit(1);
    send_frame(1, 0, 500);
    wait_dma_idle();
    wait_line(100);
    grant_after(1, length_for_blocks(outstanding_blocks(1), 0), 0, 2, 80);
    wait_grants_done();
    report_first_last_thresholds();
  endtask

  // THRESHOLD of the first and the last LLID as the REPORT uses them. Every queue of the two holds a
  // 300-byte frame, 17 TQ, and gets thresholds below that, all different, so each queue report must
  // be its own written threshold.
  task automatic report_first_last_thresholds();
    int g;
    int address;
    int value;
    int queued;
    queued = (2 * frame_cost(300) + 4) / 5;
    for (int llid = 0; llid < LLIDS; llid += LLIDS - 1)
      for (int p = 0; p < 4; p++) begin
        send_frame(llid, p, 300);
        for (int k = 0; k < 2; k++)
          register_write('h100 + 8 * (4 * llid + p) + 4 * k, 1 + p + 4 * k + ((llid > 0) ? 8 : 0));
      end
    commit(1);
    wait_dma_idle();
    wait_line(100);
    for (int llid = 0; llid < LLIDS; llid += LLIDS - 1) begin
      report_burst(llid, g);
      if (!grants[g].has_report) begin
        fail($sformatf("THRESHOLD check: the grant with a REPORT for LLID %0d gave no REPORT", llid));
        continue;
      end
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 2; k++) begin
          address = 'h100 + 8 * (4 * llid + p) + 4 * k;
          value = 1 + p + 4 * k + ((llid > 0) ? 8 : 0);
          if (grants[g].report_values[p][k] != value)
            fail($sformatf("REPORT of LLID %0d at LLID_COUNT %0d: queue report %0d of set %0d is %0d with %0d TQ queued, but THRESHOLD at %h holds %0d",
                           llid, LLIDS, p, k, grants[g].report_values[p][k], queued, address, value));
        end
    end
  endtask

  // ------------------------------------------------------------------
  // Run selection and watchdog
  // ------------------------------------------------------------------

  // progress trace of the client side
  initial begin
    if ($test$plusargs("trace_client"))
      forever begin
        #(1000.0);
        $display("%0t client: tready %0d tvalid %0d current %0d beat %0d queue %0d, rst line %0d client %0d", $realtime, s_axis_tready, s_axis_tvalid, dma_current, dma_beat, dma_queue.size(), rst_line_n, rst_client_n);
      end
  end

  bit test_started = 0;
  bit test_finished = 0;
  // start_edges is drop_ahead, tq_phase and plan_room in one run, since sign-off takes twelve runs at most
  string test_names [14] = '{"workload", "reset_line", "reset_client", "reset_ring", "grants", "tq_phase", "drops", "codewords", "ring", "fit_edges",
                              "resets_alone", "drop_ahead", "plan_room", "start_edges"};

  initial begin
    real period;
    bit known;
    if ($value$plusargs("period_ns=%f", period))
      line_period = period;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    rs_setup();
    reset_line_config();
    reset_client_config();
    check_vectors();
    power_up();
    known = 0;
    foreach (test_names[i])
      if (test_names[i] == test_name)
        known = 1;
    if (!known)
      fail($sformatf("unknown test %s", test_name));
    else begin
      test_started = 1;
      wait (test_finished);
    end

    // every run ends with the queues drained and the counters read
    stop_background();
    drain();
    wait_grants_done();
    check_counters();
    finish();
  end

  // each run in its own process
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_line") begin
      test_reset_line();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_client") begin
      test_reset_client();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "grants") begin
      test_grants();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tq_phase") begin
      test_tq_phase();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "drops") begin
      test_drops();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "codewords") begin
      test_codewords();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring") begin
      test_ring();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fit_edges") begin
      test_fit_edges();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets_alone") begin
      test_resets_alone();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "drop_ahead") begin
      test_drop_ahead();
      test_finished = 1;
    end
    if (test_name == "start_edges") begin
      // drop_ahead first: its cases start from empty queues, and tq_phase leaves frames queued,
      // which plan_room drains before its own
      test_drop_ahead();
      test_tq_phase();
      test_plan_room();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "plan_room") begin
      test_plan_room();
      test_finished = 1;
    end
  end

  initial begin
    #(3_000_000.0);
    fail("watchdog: the run did not finish within 3 ms of simulated time");
    finish();
  end

endmodule
