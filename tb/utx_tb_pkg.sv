`timescale 1ns/1ps

package utx_tb_pkg;

  // burst patterns, payload bit 0 in bit 0
  localparam logic [63:0] SYNC_PAYLOAD = 64'h7D1C_9D7D_1C9D_7D1C;
  localparam logic [63:0] DELIMITER_PAYLOAD = 64'h6BF8_D812_D858_E4AB;
  localparam logic [63:0] END_PAYLOAD = 64'h9407_27ED_27A7_1B54;
  localparam logic [65:0] SYNC_BLOCK = {SYNC_PAYLOAD, 2'b01};
  localparam logic [65:0] DELIMITER_BLOCK = {DELIMITER_PAYLOAD, 2'b01};
  localparam logic [65:0] END_BLOCK = {END_PAYLOAD, 2'b01};

  // Sizes at the delivered LLID_COUNT. A build of the bench for another size defines
  // UTX_TB_LLID_COUNT, and the bench then gives utx that LLID_COUNT too.
`ifdef UTX_TB_LLID_COUNT
  localparam int LLIDS = `UTX_TB_LLID_COUNT;
`else
  localparam int LLIDS = 2;
`endif
  localparam int QUEUES = 4 * LLIDS;
  localparam int RING_DEPTH = (LLIDS <= 4) ? 32 : 16;
  localparam int PAGES = 64;
  localparam int FIT_LEAD = 56;
  localparam int FIT_CYCLES = 70;
  localparam int REPORT_COST = 12;
  localparam int GRANT_QUEUE = 4;
  localparam int PURGE_GAP = 20;

  // Edges in which dsr_gate_ready may still be low after the grant queue had room (one, for the
  // acceptance checks on the registered grant), and after the line or the client reset rose. After
  // either reset the ring node commits that domain's configuration again, and both ready signals
  // must be high within 300 ns of the release. That is 23.4 line cycles, and ready as sampled at an
  // edge left its register at the edge before, so the bench allows 25.
  localparam int READY_LAG = 1;
  localparam realtime RECOMMIT_NS = 300.0;
  localparam int LINE_READY_EDGES = 25;
  localparam int FLUSH_EDGES = 25;

  // Page waits in the drops run. The frame reader releases a frame's pages while its burst is still
  // on, and a free page reaches the ingress within a few client cycles, so a wait of the DMA for a
  // page ends within RELEASE_READY_CYCLES of the end of a burst that started during the wait and
  // carried frames. A wait shorter than PAGE_WAIT_CYCLES is the skid buffer's, not a page's.
  localparam int RELEASE_READY_CYCLES = 32;
  localparam int PAGE_WAIT_CYCLES = 8;

  // frames whose last beat is older than this at a grant are surely published, unless the ingress
  // still held some of their beats while it waited for a free page
  localparam realtime PUBLISH_MARGIN = 600.0;

  // frame fates
  localparam int EXPECT_ACCEPT = 0;
  localparam int EXPECT_DROP = 1;
  localparam int EXPECT_MAYBE = 2;
  localparam int EXPECT_DOOMED = 3;
  localparam int EXPECT_DISCARDED = 4;

  // drop counters, in the order the ingress checks them
  localparam int DROP_DISABLED = 0;
  localparam int DROP_LLID = 1;
  localparam int DROP_RING = 2;
  localparam int DROP_QUOTA = 3;
  localparam int DROP_OVERSIZE = 4;
  localparam int DROP_RUNT = 5;

  // errors
  int error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 100)
      $display("ERROR %0t ns: %s", $realtime, message);
  endfunction

  // committed line configuration, as the bench expects the line domain to hold it
  bit line_enable = 0;
  int sync_setting = 40;
  int unsigned grant_window = 32'h0002_0000;
  bit [57:0] scrambler_seed = 58'h3FF_FFFF_FFFF_FFFF;
  bit [47:0] mac_sa = 0;
  bit [15:0] llid_value [8];
  bit [15:0] threshold [QUEUES][2];

  // committed client configuration
  bit client_enable = 0;
  int page_quota [8];

  function automatic void reset_line_config();
    line_enable = 0;
    sync_setting = 40;
    grant_window = 32'h0002_0000;
    scrambler_seed = 58'h3FF_FFFF_FFFF_FFFF;
    mac_sa = 0;
    for (int i = 0; i < 8; i++)
      llid_value[i] = 16'(i);
    for (int q = 0; q < QUEUES; q++) begin
      threshold[q][0] = 16'hFFFF;
      threshold[q][1] = 16'hFFFF;
    end
  endfunction

  function automatic void reset_client_config();
    client_enable = 0;
    for (int i = 0; i < 8; i++)
      page_quota[i] = 32;
  endfunction

  function automatic int sync_cycles();
    return (sync_setting < 32) ? 32 : sync_setting;
  endfunction

  // frame cost in blocks
  function automatic int frame_cost(int length);
    return 2 * (((length + 4) / 8 + 3 + 1) / 2);
  endfunction

  // largest data block count of a grant
  function automatic int grant_data_blocks(int length, int sync);
    int g;
    int c;
    int f;
    int n;
    int r;
    g = (5 * length) / 2 - 2;
    c = g / 2 - sync;
    f = 2 * c - 1;
    if (f <= 0)
      return 0;
    n = f / 31;
    r = f - 31 * n;
    return 27 * n + ((r > 4) ? r - 4 : 0);
  endfunction

  function automatic int stream_slots(int data_blocks);
    return data_blocks + 4 * ((data_blocks + 26) / 27);
  endfunction

  // frame contents: a marker, the frame id, the queue fields, the length, then a pattern
  function automatic bit [7:0] frame_byte(int id, int tuser, int seq, int length, int index);
    bit [31:0] mix;
    case (index)
      0: return 8'hA5;
      1: return id[23:16];
      2: return id[15:8];
      3: return id[7:0];
      4: return 8'(tuser);
      5: return seq[15:8];
      6: return seq[7:0];
      7: return length[15:8];
      8: return length[7:0];
      default: begin
        mix = (id * 32'h9E37_79B1) ^ (index * 32'h85EB_CA6B);
        mix = mix ^ (mix >> 13);
        return mix[7:0] ^ mix[23:16];
      end
    endcase
  endfunction

  // CRC-8 of the preamble, as the byte goes on the wire
  function automatic bit [7:0] preamble_crc(bit [15:0] llid);
    bit [7:0] bytes [5];
    bit [7:0] remainder;
    bit [7:0] wire_byte;
    bit feedback;
    bytes[0] = 8'hD5;
    bytes[1] = 8'h55;
    bytes[2] = 8'h55;
    bytes[3] = llid[15:8];
    bytes[4] = llid[7:0];
    remainder = 0;
    for (int b = 0; b < 5; b++)
      for (int i = 0; i < 8; i++) begin
        feedback = bytes[b][i] ^ remainder[7];
        remainder = {remainder[6:0], 1'b0};
        if (feedback)
          remainder = remainder ^ 8'h07;
      end
    for (int i = 0; i < 8; i++)
      wire_byte[i] = remainder[7 - i];
    return wire_byte;
  endfunction

  // IEEE 802.3 CRC-32
  function automatic bit [31:0] crc32_update(bit [31:0] crc, bit [7:0] data);
    crc = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  // descrambler: the history holds received bits, most recent in bit 0
  function automatic bit [63:0] descramble(bit [63:0] scrambled, ref bit [57:0] history);
    bit [63:0] plain;
    for (int i = 0; i < 64; i++) begin
      plain[i] = scrambled[i] ^ history[38] ^ history[57];
      history = {history[56:0], scrambled[i]};
    end
    return plain;
  endfunction

  function automatic bit [63:0] scramble(bit [63:0] plain, ref bit [57:0] history);
    bit [63:0] scrambled;
    for (int i = 0; i < 64; i++) begin
      scrambled[i] = plain[i] ^ history[38] ^ history[57];
      history = {history[56:0], scrambled[i]};
    end
    return scrambled;
  endfunction

  // GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
  int gf_exp [512];
  int gf_log [256];
  int generator [33];

  function automatic int gf_multiply(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic void rs_setup();
    int x;
    int next [33];
    x = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x;
      gf_log[x] = i;
      x = x << 1;
      if (x & 'h100)
        x = x ^ 'h11D;
    end
    for (int i = 255; i < 512; i++)
      gf_exp[i] = gf_exp[i - 255];
    for (int i = 0; i < 33; i++)
      generator[i] = 0;
    generator[0] = 1;
    for (int root = 0; root < 32; root++) begin
      // multiply by (x + a^root)
      for (int i = 0; i < 33; i++)
        next[i] = gf_multiply(generator[i], gf_exp[root]) ^ ((i > 0) ? generator[i - 1] : 0);
      generator = next;
    end
  endfunction

  // parity blocks of a codeword of d data blocks (shortened when d is below 27)
  function automatic void rs_parity(input logic [65:0] data [$], output logic [65:0] parity [4]);
    bit message [1784];
    int pad;
    int position;
    int symbol;
    int feedback;
    int state [32];
    bit parity_bits [256];
    pad = 1784 - 65 * data.size();
    for (int i = 0; i < pad; i++)
      message[i] = 0;
    position = pad;
    foreach (data[b])
      for (int i = 1; i < 66; i++) begin
        message[position] = data[b][i];
        position++;
      end
    for (int i = 0; i < 32; i++)
      state[i] = 0;
    for (int s = 0; s < 223; s++) begin
      symbol = 0;
      for (int i = 0; i < 8; i++)
        symbol = symbol | (int'(message[8 * s + i]) << i);
      feedback = symbol ^ state[31];
      for (int j = 31; j > 0; j--)
        state[j] = state[j - 1] ^ gf_multiply(feedback, generator[j]);
      state[0] = gf_multiply(feedback, generator[0]);
    end
    for (int s = 0; s < 32; s++)
      for (int i = 0; i < 8; i++)
        parity_bits[8 * s + i] = state[31 - s][i];
    for (int b = 0; b < 4; b++) begin
      parity[b][1:0] = (b == 1 || b == 2) ? 2'b11 : 2'b00;
      for (int i = 0; i < 64; i++)
        parity[b][2 + i] = parity_bits[64 * b + i];
    end
  endfunction

  // frames sent by the DMA
  typedef struct {
    int tuser;
    int llid;
    int priority_level;
    int queue;
    int seq;
    int length;
    int expect_fate;
    int drop_reason;
    int position;
    realtime first_time;
    realtime last_time;
    realtime settled_time;
    realtime doomed_time;
    bit first_taken;
    bit last_taken;
    int seen_count;
    int grant;
    int custom_offset;
  } frame_t;

  frame_t frames [$];

  // frames whose bytes come from a vector file instead of frame_byte
  bit [7:0] custom_bytes [$];

  function automatic bit [7:0] frame_content(int id, int index);
    if (frames[id].custom_offset >= 0)
      return custom_bytes[frames[id].custom_offset + index];
    return frame_byte(id, frames[id].tuser, frames[id].seq, frames[id].length, index);
  endfunction

  // the unsent frame of a LLID with these custom bytes, or -1
  function automatic int custom_frame_id(bit [7:0] bytes [$], int llid_index);
    bit same;
    foreach (frames[i]) begin
      if (frames[i].custom_offset < 0 || frames[i].seen_count > 0 || frames[i].llid != llid_index || frames[i].length != bytes.size())
        continue;
      same = 1;
      foreach (bytes[b])
        if (custom_bytes[frames[i].custom_offset + b] != bytes[b]) begin
          same = 0;
          break;
        end
      if (same)
        return i;
    end
    return -1;
  endfunction
  int queue_frames [QUEUES][$];
  int queue_next [QUEUES];
  int queue_seq [8][4];
  int frames_seen = 0;
  int bytes_seen [LLIDS];

  function automatic int new_frame(int tuser, int length, int expect_fate, int drop_reason);
    frame_t f;
    int id;
    id = frames.size();
    f.tuser = tuser;
    f.llid = tuser & 7;
    f.priority_level = (tuser >> 3) & 3;
    f.queue = (f.llid < LLIDS) ? 4 * f.llid + f.priority_level : -1;
    f.seq = queue_seq[f.llid][f.priority_level];
    queue_seq[f.llid][f.priority_level]++;
    f.length = length;
    f.expect_fate = expect_fate;
    f.drop_reason = drop_reason;
    f.position = -1;
    f.first_time = 0;
    f.last_time = 0;
    f.settled_time = 0;
    f.doomed_time = 0;
    f.first_taken = 0;
    f.last_taken = 0;
    f.seen_count = 0;
    f.grant = -1;
    f.custom_offset = -1;
    if (f.queue >= 0) begin
      f.position = queue_frames[f.queue].size();
      queue_frames[f.queue].push_back(id);
    end
    frames.push_back(f);
    return id;
  endfunction

  // ACCEPT frames of a queue that the line has not shown yet
  function automatic int queue_outstanding(int queue);
    int count;
    count = 0;
    for (int p = queue_next[queue]; p < queue_frames[queue].size(); p++)
      if (frames[queue_frames[queue][p]].expect_fate == EXPECT_ACCEPT || frames[queue_frames[queue][p]].expect_fate == EXPECT_MAYBE)
        count++;
    return count;
  endfunction

  function automatic int outstanding_blocks(int llid);
    int blocks;
    blocks = 0;
    for (int p = 0; p < 4; p++)
      for (int i = queue_next[4 * llid + p]; i < queue_frames[4 * llid + p].size(); i++)
        if ((frames[queue_frames[4 * llid + p][i]].expect_fate == EXPECT_ACCEPT || frames[queue_frames[4 * llid + p][i]].expect_fate == EXPECT_MAYBE)
            && frames[queue_frames[4 * llid + p][i]].last_taken && frames[queue_frames[4 * llid + p][i]].seen_count == 0)
          blocks += frame_cost(frames[queue_frames[4 * llid + p][i]].length);
    return blocks;
  endfunction

  // pages that a LLID may hold at most: every frame sent and not yet on the line
  function automatic int outstanding_pages(int llid);
    int pages;
    pages = 0;
    foreach (frames[i])
      if (frames[i].llid == llid && frames[i].seen_count == 0 && (frames[i].expect_fate == EXPECT_ACCEPT || frames[i].expect_fate == EXPECT_MAYBE))
        pages += (frames[i].length + 127) / 128;
    return pages;
  endfunction

  // frames that must still come
  function automatic int all_outstanding();
    int count;
    count = 0;
    foreach (frames[i])
      if (frames[i].expect_fate == EXPECT_ACCEPT && frames[i].seen_count == 0)
        count++;
    return count;
  endfunction

  // a reset dooms every frame that the DMA has begun and the line has not shown
  function automatic void doom_started_frames(realtime when);
    foreach (frames[i])
      if (frames[i].first_taken && frames[i].seen_count == 0 && (frames[i].expect_fate == EXPECT_ACCEPT || frames[i].expect_fate == EXPECT_MAYBE)) begin
        frames[i].expect_fate = EXPECT_DOOMED;
        frames[i].doomed_time = when;
      end
  endfunction

  // a frame decoded from the line
  function automatic void frame_seen(int id, int grant, int grant_llid, realtime burst_start);
    int queue;
    int position;
    if (id < 0 || id >= frames.size()) begin
      fail($sformatf("line carried frame id %0d that the DMA never sent", id));
      return;
    end
    queue = frames[id].queue;
    if (queue < 0) begin
      fail($sformatf("line carried frame %0d with out-of-range LLID index %0d", id, frames[id].llid));
      return;
    end
    if (frames[id].llid != grant_llid)
      fail($sformatf("frame %0d of LLID %0d in a burst for LLID %0d", id, frames[id].llid, grant_llid));
    if (!frames[id].last_taken)
      fail($sformatf("frame %0d on the line before the DMA finished sending it", id));
    case (frames[id].expect_fate)
      EXPECT_DISCARDED: fail($sformatf("frame %0d (queue %0d seq %0d) was planned for a dropped grant but was sent", id, queue, frames[id].seq));
      EXPECT_DROP: fail($sformatf("frame %0d (queue %0d seq %0d) should have been dropped (reason %0d) but was sent", id, queue, frames[id].seq, frames[id].drop_reason));
      EXPECT_DOOMED: if (burst_start >= frames[id].doomed_time)
        fail($sformatf("frame %0d (queue %0d seq %0d) was flushed by a reset but was sent afterwards", id, queue, frames[id].seq));
      default: ;
    endcase
    position = frames[id].position;
    if (frames[id].seen_count > 0)
      fail($sformatf("frame %0d (queue %0d seq %0d) sent twice", id, queue, frames[id].seq));
    else if (position < queue_next[queue])
      fail($sformatf("frame %0d (queue %0d seq %0d) out of order", id, queue, frames[id].seq));
    else begin
      for (int p = queue_next[queue]; p < position; p++)
        if (frames[queue_frames[queue][p]].expect_fate == EXPECT_ACCEPT)
          fail($sformatf("frame %0d (queue %0d seq %0d) skipped: frame seq %0d came first", queue_frames[queue][p], queue, frames[queue_frames[queue][p]].seq, frames[id].seq));
      queue_next[queue] = position + 1;
    end
    frames[id].seen_count++;
    frames[id].grant = grant;
    frames_seen++;
    bytes_seen[frames[id].llid] += frames[id].length;
  endfunction

  // grants, as the bench predicts and observes them
  typedef struct {
    bit [31:0] start;
    int length;
    int llid;
    bit force_report;
    int sync;
    longint start_fifths;
    int taken_edge;
    realtime taken_time;
    int fit_edge;
    realtime fit_time;
    int due_edge;
    longint due_fifths;
    int start_edge;
    realtime start_time;
    int data_capacity;
    int burst_blocks;
    bit empty;
    bit canceled;
    bit dropped;
    bit due_in_burst;
    int leave_edge;
    bit stepped;
    bit unchecked_fit;
    int frame_ids [$];
    int report_values [4][2];
    bit [15:0] report_llid;
    bit [47:0] report_source;
    bit has_report;
    longint edge_fifths;
    int burst_cycles;
    int sync_seen;
  } grant_t;

  // a burst that must equal the reference model's serdes_txd words
  int model_grant = -1;
  logic [131:0] model_words [$];

  grant_t grants [$];

  // The frames that the fit of grant g planned, from the frames published before it. Returns 0 when
  // a frame came too close to the fit to tell whether it was published in time.
  function automatic bit predict_plan(int g, realtime fit_end, ref int planned [$], output int blocks);
    int remaining;
    int id;
    int cost;
    int q;
    planned.delete();
    blocks = 0;
    remaining = grants[g].data_capacity;
    if (grants[g].force_report) begin
      if (remaining < REPORT_COST)
        return 1;
      remaining -= REPORT_COST;
      blocks = REPORT_COST;
    end
    for (int p = 3; p >= 0; p--) begin
      q = 4 * grants[g].llid + p;
      for (int i = queue_next[q]; i < queue_frames[q].size(); i++) begin
        id = queue_frames[q][i];
        if (frames[id].expect_fate == EXPECT_MAYBE)
          return 0;
        if (frames[id].expect_fate != EXPECT_ACCEPT || frames[id].seen_count > 0)
          continue;
        if (!frames[id].last_taken || frames[id].last_time > fit_end)
          break;
        if (frames[id].settled_time + PUBLISH_MARGIN >= grants[g].taken_time)
          return 0;
        cost = frame_cost(frames[id].length);
        if (cost > remaining)
          break;
        planned.push_back(id);
        remaining -= cost;
        blocks += cost;
      end
    end
    return 1;
  endfunction

  // grant counters predicted since the last line reset
  int grants_accepted = 0;
  int grants_late = 0;
  int grants_range = 0;
  int grants_overlap = 0;
  int grants_empty = 0;
  // grants cancelled by a flush after a fit that may have selected nothing: the block counts an empty
  // fit when the fit completes, and the bench cannot always tell what the fit selected
  int grants_empty_unsure = 0;
  int bursts_sent = 0;
  int frames_sent = 0;
  int reports_sent = 0;
  int frames_cut = 0;
  int dropped_frames = 0;

  // figures
  int burst_bubbles = 0;
  int burst_cycles = 0;
  int laser_to_sync_worst = 0;
  int grant_fit_worst = 0;

  // least time from a burst's end to its grant's end, in fifths of a TQ (3.2 ns)
  longint grant_end_margin = 64'h7FFF_FFFF;

  // each grant's fit took the frames that it should: the frames published before the grant, in
  // priority order, while they fit
  function automatic void check_fits();
    int consumed [QUEUES];
    int remaining;
    int next_id;
    int taken;
    int seen_list [QUEUES][$];
    foreach (frames[i])
      if (frames[i].seen_count > 0 && frames[i].queue >= 0)
        seen_list[frames[i].queue].push_back(i);
    for (int q = 0; q < QUEUES; q++)
      seen_list[q].sort() with (frames[item].position);
    for (int q = 0; q < QUEUES; q++)
      consumed[q] = 0;
    foreach (grants[g]) begin
      if (grants[g].canceled || grants[g].dropped)
        continue;
      remaining = grants[g].data_capacity;
      if (grants[g].force_report)
        remaining = (remaining >= REPORT_COST) ? remaining - REPORT_COST : -1;
      for (int p = 3; p >= 0; p--) begin
        int q;
        q = 4 * grants[g].llid + p;
        taken = 0;
        while (consumed[q] < seen_list[q].size() && frames[seen_list[q][consumed[q]]].grant == g) begin
          next_id = seen_list[q][consumed[q]];
          remaining -= frame_cost(frames[next_id].length);
          if (frames[next_id].last_time >= grants[g].fit_time && !grants[g].unchecked_fit)
            fail($sformatf("grant %0d planned frame %0d whose last beat came after the fit was done", g, next_id));
          consumed[q]++;
          taken++;
        end
        if (remaining < 0 && !grants[g].unchecked_fit && (taken > 0 || grants[g].force_report && grants[g].data_capacity >= REPORT_COST))
          fail($sformatf("grant %0d (LLID %0d, D %0d) overfilled at priority %0d", g, grants[g].llid, grants[g].data_capacity, p));
        if (consumed[q] < seen_list[q].size() && !grants[g].unchecked_fit && remaining >= 0) begin
          next_id = seen_list[q][consumed[q]];
          if (frames[next_id].grant > g && frames[next_id].settled_time + PUBLISH_MARGIN < grants[g].taken_time && frame_cost(frames[next_id].length) <= remaining)
            fail($sformatf("grant %0d (LLID %0d, D %0d) left out frame %0d (queue %0d seq %0d, cost %0d) with %0d blocks free",
                           g, grants[g].llid, grants[g].data_capacity, next_id, q, frames[next_id].seq, frame_cost(frames[next_id].length), remaining));
        end
      end
    end
  endfunction

  // REPORT values against the queues at the burst's start edge
  function automatic void check_reports();
    int low;
    int high;
    int expected_low;
    int expected_high;
    int q;
    int carrier;
    foreach (grants[g]) begin
      if (!grants[g].has_report || grants[g].unchecked_fit)
        continue;
      for (int p = 0; p < 4; p++) begin
        q = 4 * grants[g].llid + p;
        low = 0;
        high = 0;
        foreach (queue_frames[q][i]) begin
          automatic int id = queue_frames[q][i];
          if (!frames[id].last_taken)
            continue;
          // a frame flushed later by a reset may have been waiting at the REPORT
          if (frames[id].seen_count == 0 && frames[id].expect_fate != EXPECT_DISCARDED) begin
            if (frames[id].expect_fate == EXPECT_DOOMED && frames[id].doomed_time > grants[g].start_time && frames[id].last_time < grants[g].start_time)
              high += frame_cost(frames[id].length);
            continue;
          end
          carrier = frames[id].grant;
          if (frames[id].settled_time + PUBLISH_MARGIN < grants[g].start_time && grants[carrier].taken_time > grants[g].start_time)
            low += frame_cost(frames[id].length);
          if (frames[id].last_time < grants[g].start_time && !(grants[carrier].fit_time < grants[g].start_time))
            high += frame_cost(frames[id].length);
        end
        for (int k = 0; k < 2; k++) begin
          expected_low = (2 * low + 4) / 5;
          expected_high = (2 * high + 4) / 5;
          if (expected_low > threshold_at_report(g, q, k))
            expected_low = threshold_at_report(g, q, k);
          if (expected_high > threshold_at_report(g, q, k))
            expected_high = threshold_at_report(g, q, k);
          if (grants[g].report_values[p][k] < expected_low || grants[g].report_values[p][k] > expected_high)
            fail($sformatf("REPORT of grant %0d: queue %0d set %0d is %0d, expected %0d to %0d (blocks %0d to %0d)",
                           g, q, k, grants[g].report_values[p][k], expected_low, expected_high, low, high));
        end
      end
    end
  endfunction

  int report_threshold [$];

  function automatic int threshold_at_report(int g, int q, int k);
    return report_threshold[2 * QUEUES * g + 2 * q + k];
  endfunction

  function automatic void check_all_frames_sent();
    int missing;
    missing = 0;
    foreach (frames[i])
      if (frames[i].expect_fate == EXPECT_ACCEPT && frames[i].seen_count == 0) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("frame %0d (queue %0d seq %0d, %0d bytes) never sent", i, frames[i].queue, frames[i].seq, frames[i].length));
      end
  endfunction

  // 64B/66B control blocks
  function automatic bit [63:0] idle_payload();
    return 64'h1E;
  endfunction

  function automatic bit [63:0] error_payload();
    bit [63:0] payload;
    payload = 64'h1E;
    for (int i = 0; i < 8; i++)
      payload[8 + 7 * i +: 7] = 7'h1E;
    return payload;
  endfunction

  function automatic int terminate_bytes(bit [7:0] block_type);
    case (block_type)
      8'h87: return 0;
      8'h99: return 1;
      8'hAA: return 2;
      8'hB4: return 3;
      8'hCC: return 4;
      8'hD2: return 5;
      8'hE1: return 6;
      8'hFF: return 7;
      default: return -1;
    endcase
  endfunction

  // Checks one whole burst, given as lane 0 and lane 1 blocks of each cycle, and returns its
  // frames (bytes without FCS, one length and one LLID value each). Every cycle with a fault
  // counts as a bubble.
  function automatic void decode_burst(
      input string name,
      ref logic [65:0] lane_blocks [$],
      input int sync,
      input bit [57:0] seed,
      input bit flush_allowed,
      ref bit [7:0] frame_data [$],
      ref int frame_lengths [$],
      ref int frame_llids [$],
      output int data_blocks,
      output int sync_delay,
      output int bad_cycle_count,
      output bit cut);
    int cycles;
    int slots;
    int data_count;
    int slot;
    int block_index;
    int codeword_size;
    bit bad [];
    logic [65:0] codeword [$];
    logic [65:0] parity [4];
    bit [63:0] plain [$];
    bit is_control [$];
    bit [57:0] history;
    bit [63:0] payload;
    int problems;
    int i;
    int j;
    int length;
    int cost;
    int type_bytes;
    bit [7:0] bytes [$];
    bit [31:0] crc;
    bit [15:0] llid;
    bit ended;

    cycles = lane_blocks.size() / 2;
    bad = new[cycles];
    problems = 0;
    data_blocks = 0;
    cut = 0;
    sync_delay = -1;
    for (int c = 0; c < cycles; c++)
      if (sync_delay < 0 && lane_blocks[2 * c] == SYNC_BLOCK)
        sync_delay = c;

    // sync pattern and burst delimiter
    if (cycles < sync + 2) begin
      fail($sformatf("%s: burst of %0d cycles is shorter than its sync pattern", name, cycles));
      bad_cycle_count = cycles;
      return;
    end
    for (int c = 0; c < sync; c++) begin
      if (lane_blocks[2 * c] != SYNC_BLOCK || lane_blocks[2 * c + 1] != ((c == sync - 1) ? DELIMITER_BLOCK : SYNC_BLOCK)) begin
        bad[c] = 1;
        if (problems++ == 0)
          fail($sformatf("%s: cycle %0d of the sync pattern carries %h %h", name, c, lane_blocks[2 * c + 1], lane_blocks[2 * c]));
      end
    end

    // end-of-burst delimiter and zero block
    if (lane_blocks[2 * cycles - 2] != END_BLOCK || lane_blocks[2 * cycles - 1] != 0) begin
      bad[cycles - 1] = 1;
      if (problems++ == 0)
        fail($sformatf("%s: last cycle carries %h %h, not the end-of-burst delimiter and a zero block", name, lane_blocks[2 * cycles - 1], lane_blocks[2 * cycles - 2]));
    end

    // data block count of the FEC stream
    slots = 2 * (cycles - 1 - sync);
    data_count = -1;
    for (int p = 0; p <= slots; p++)
      if (stream_slots(p) == slots)
        data_count = p;
    if (data_count < 0) begin
      fail($sformatf("%s: %0d FEC slots is no whole stream of data and parity blocks", name, slots));
      bad_cycle_count = cycles;
      return;
    end
    data_blocks = data_count;

    // codewords: sync headers, parity, descrambling
    history = seed;
    slot = 0;
    block_index = 0;
    while (block_index < data_count) begin
      codeword_size = (data_count - block_index < 27) ? data_count - block_index : 27;
      codeword.delete();
      for (int b = 0; b < codeword_size; b++) begin
        logic [65:0] block;
        block = lane_blocks[2 * sync + slot];
        if (block[0] == block[1]) begin
          bad[sync + slot / 2] = 1;
          if (problems++ == 0)
            fail($sformatf("%s: data block %0d (slot %0d) has sync header %b", name, block_index + b, slot, block[1:0]));
        end
        codeword.push_back(block);
        plain.push_back(descramble(block[65:2], history));
        is_control.push_back(block[1:0] == 2'b01);
        slot++;
      end
      rs_parity(codeword, parity);
      for (int b = 0; b < 4; b++) begin
        if (lane_blocks[2 * sync + slot] != parity[b]) begin
          bad[sync + slot / 2] = 1;
          if (problems++ == 0)
            fail($sformatf("%s: parity block %0d of the codeword at data block %0d (%0d blocks) is %h, expected %h",
                           name, b, block_index, codeword_size, lane_blocks[2 * sync + slot], parity[b]));
        end
        slot++;
      end
      block_index += codeword_size;
    end

    // frames
    i = 0;
    while (i < data_count) begin
      payload = plain[i];
      if (cut) begin
        if (!is_control[i] || payload != idle_payload()) begin
          bad[sync + i / 2] = 1;
          if (problems++ == 0) begin
            fail($sformatf("%s: data block %0d after the cut frame is not an idle block", name, i));
            for (int b = (i > 3) ? i - 3 : 0; b <= i; b++)
              $display("  data block %0d: control %0d payload %h", b, is_control[b], plain[b]);
          end
        end
        i++;
        continue;
      end
      if (is_control[i] && payload[7:0] == 8'h78 && i % 2 == 0) begin
        llid = {payload[47:40], payload[55:48]};
        if (payload[15:8] != 8'h55 || payload[23:16] != 8'hD5 || payload[31:24] != 8'h55 || payload[39:32] != 8'h55) begin
          bad[sync + i / 2] = 1;
          if (problems++ == 0)
            fail($sformatf("%s: start block %0d has preamble %h", name, i, payload));
        end
        if (payload[63:56] != preamble_crc(llid)) begin
          bad[sync + i / 2] = 1;
          if (problems++ == 0)
            fail($sformatf("%s: start block %0d has CRC-8 %h for LLID %h, expected %h", name, i, payload[63:56], llid, preamble_crc(llid)));
        end
        bytes.delete();
        ended = 0;
        j = i + 1;
        while (j < data_count && !ended) begin
          if (!is_control[j]) begin
            for (int b = 0; b < 8; b++)
              bytes.push_back(plain[j][8 * b +: 8]);
            j++;
          end
          else begin
            type_bytes = terminate_bytes(plain[j][7:0]);
            if (type_bytes >= 0) begin
              for (int b = 0; b < type_bytes; b++)
                bytes.push_back(plain[j][8 + 8 * b +: 8]);
              if ((plain[j] >> (8 + 8 * type_bytes)) != 0) begin
                bad[sync + j / 2] = 1;
                if (problems++ == 0)
                  fail($sformatf("%s: terminate block %0d has non-idle control codes %h", name, j, plain[j]));
              end
              ended = 1;
              j++;
            end
            else if (flush_allowed && plain[j] == error_payload()) begin
              cut = 1;
              j++;
              break;
            end
            else begin
              bad[sync + j / 2] = 1;
              if (problems++ == 0)
                fail($sformatf("%s: block %0d inside a frame is control type %h", name, j, plain[j][7:0]));
              break;
            end
          end
        end
        if (cut) begin
          i = j;
          continue;
        end
        if (!ended) begin
          if (problems++ == 0)
            fail($sformatf("%s: frame at data block %0d has no terminate block", name, i));
          bad[sync + i / 2] = 1;
          break;
        end
        length = bytes.size() - 4;
        cost = frame_cost(length);
        if (length < 0) begin
          fail($sformatf("%s: frame at data block %0d is shorter than its FCS", name, i));
          break;
        end
        crc = 32'hFFFF_FFFF;
        for (int b = 0; b < length; b++)
          crc = crc32_update(crc, bytes[b]);
        crc = ~crc;
        if ({bytes[length + 3], bytes[length + 2], bytes[length + 1], bytes[length]} != crc) begin
          bad[sync + i / 2] = 1;
          if (problems++ == 0)
            fail($sformatf("%s: frame at data block %0d (%0d bytes) has FCS %h, expected %h", name, i, length,
                           {bytes[length + 3], bytes[length + 2], bytes[length + 1], bytes[length]}, crc));
        end
        for (int b = j; b < i + cost; b++) begin
          if (b >= data_count)
            break;
          if (!is_control[b] || plain[b] != idle_payload()) begin
            bad[sync + b / 2] = 1;
            if (problems++ == 0)
              fail($sformatf("%s: block %0d after the frame at %0d is not an idle block (frame cost %0d)", name, b, i, cost));
          end
        end
        if (i + cost > data_count) begin
          if (problems++ == 0)
            fail($sformatf("%s: frame at data block %0d with cost %0d runs past the %0d data blocks", name, i, cost, data_count));
        end
        for (int b = 0; b < length; b++)
          frame_data.push_back(bytes[b]);
        frame_lengths.push_back(length);
        frame_llids.push_back(llid);
        i = i + cost;
      end
      else if (flush_allowed && is_control[i] && (payload == error_payload() || payload == idle_payload())) begin
        cut = 1;
        i++;
      end
      else begin
        bad[sync + i / 2] = 1;
        if (problems++ == 0)
          fail($sformatf("%s: data block %0d (control %0d, payload %h) is not a frame start in lane 0", name, i, is_control[i], payload));
        i++;
      end
    end

    bad_cycle_count = 0;
    foreach (bad[c])
      if (bad[c])
        bad_cycle_count++;
  endfunction

endpackage
