// Frame reader
//
// For each plan entry taken by the MAC framer, the reader follows the frame's page chain and reads
// one staging row per cycle, or forms the four REPORT rows, and hands them on a fixed number of
// cycles later. Once a frame's last row is out, a release engine walks the chain again and sends a
// release for each page and then the retirement of the frame's queue to the client domain.
module utx_frame_reader
  import utx_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // plan FIFO head
  input  logic plan_valid,
  input  logic plan_report,
  input  logic [4:0] plan_queue,
  input  logic [5:0] plan_page,
  input  logic [10:0] plan_length,
  input  logic plan_pop,

  // purge of a dropped grant's planned frame
  input  logic plan_purge,
  input  logic purge_report,
  input  logic [4:0] purge_queue,
  input  logic [5:0] purge_page,
  input  logic [10:0] purge_length,

  // page links
  input  logic link_write,
  input  logic [5:0] link_page,
  input  logic [5:0] link_next,

  input  logic line_flush,

  // REPORT contents
  input  logic [31:0] report_timestamp,
  input  logic [127:0] report_values,
  input  logic [47:0] cfg_mac_sa,

  // staging SRAM read port, one address for the four macros
  output logic staging_read_enable,
  output logic [8:0] staging_read_address,
  input  logic [127:0] staging_read_data,

  // rows to the MAC framer
  output logic row_valid,
  output logic [127:0] row_data,

  // line to client FIFO, write side
  output logic line_fifo_write,
  output logic [6:0] line_fifo_data,
  output logic frame_sent
);

  localparam int JOB_DEPTH = 4;

  // Page links

  logic [5:0] links [PAGE_COUNT];

  always_ff @(posedge clock) begin
    for (int i = 0; i < PAGE_COUNT; i++) begin
      if (link_write && (link_page == 6'(i))) begin
        links[i] <= link_next;
      end
    end
  end

  // Row requests

  logic take;
  logic read_active;
  logic read_report;
  logic [4:0] read_queue;
  logic [5:0] read_first_page;
  logic [5:0] read_page;
  logic [5:0] read_next_page;
  logic [2:0] read_row;
  logic [6:0] read_rows_left;
  logic [4:0] read_pages;
  logic request_valid;
  logic request_last;

  logic purge_take;

  assign take = plan_valid && plan_pop && !line_flush;
  assign purge_take = plan_purge && !line_flush;
  assign request_valid = read_active;
  assign request_last = read_rows_left == 7'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_active <= 1'b0;
      staging_read_enable <= 1'b0;
    end else if (line_flush) begin
      read_active <= 1'b0;
      staging_read_enable <= 1'b0;
    end else begin
      if (take) begin
        read_active <= 1'b1;
      end else if (read_active && request_last) begin
        read_active <= 1'b0;
      end
      staging_read_enable <= take && !plan_report;
      if (read_active && !request_last && !read_report) begin
        staging_read_enable <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    read_next_page <= links[read_page];
    if (take) begin
      read_report <= plan_report;
      read_queue <= plan_queue;
      read_first_page <= plan_page;
      read_page <= plan_page;
      read_row <= 3'd0;
      read_rows_left <= 7'((12'(plan_length) + 12'd15) >> 4) - 7'd1;
      read_pages <= 5'((12'(plan_length) + 12'd127) >> 7);
      staging_read_address <= {plan_page, 3'd0};
    end else if (read_active && !request_last) begin
      read_row <= read_row + 3'd1;
      read_rows_left <= read_rows_left - 7'd1;
      if (read_row == 3'd7) begin
        read_page <= read_next_page;
        staging_read_address <= {read_next_page, 3'd0};
      end else begin
        staging_read_address <= {read_page, read_row + 3'd1};
      end
    end
  end

  // Row pipeline: request, SRAM, capture, then the row register

  logic [1:0] stage_valid;
  logic [1:0] stage_report;
  logic [1:0] stage_last;
  logic [1:0] stage_row [2];
  logic [4:0] stage_queue [2];
  logic [5:0] stage_page [2];
  logic [4:0] stage_pages [2];
  logic [127:0] staging_captured;
  logic [511:0] report_frame;
  logic [127:0] report_row;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else if (line_flush) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], request_valid};
    end
  end

  always_ff @(posedge clock) begin
    stage_report <= {stage_report[0], read_report};
    stage_last <= {stage_last[0], request_last};
    stage_row[0] <= 2'(read_row);
    stage_queue[0] <= read_queue;
    stage_page[0] <= read_first_page;
    stage_pages[0] <= read_pages;
    stage_row[1] <= stage_row[0];
    stage_queue[1] <= stage_queue[0];
    stage_page[1] <= stage_page[0];
    stage_pages[1] <= stage_pages[0];
  end

  // capture registers next to the staging SRAMs: half a cycle, nothing else on the path
  always_ff @(posedge clock) begin
    staging_captured <= staging_read_data;
  end

  // REPORT frame, byte k in bits 8k + 7:8k
  always_comb begin
    report_frame = '0;
    report_frame[8 * 0 +: 8] = 8'h01;
    report_frame[8 * 1 +: 8] = 8'h80;
    report_frame[8 * 2 +: 8] = 8'hC2;
    report_frame[8 * 3 +: 8] = 8'h00;
    report_frame[8 * 4 +: 8] = 8'h00;
    report_frame[8 * 5 +: 8] = 8'h01;
    for (int i = 0; i < 6; i++) begin
      report_frame[8 * (6 + i) +: 8] = cfg_mac_sa[8 * (5 - i) +: 8];
    end
    report_frame[8 * 12 +: 8] = 8'h88;
    report_frame[8 * 13 +: 8] = 8'h08;
    report_frame[8 * 14 +: 8] = 8'h00;
    report_frame[8 * 15 +: 8] = 8'h03;
    for (int i = 0; i < 4; i++) begin
      report_frame[8 * (16 + i) +: 8] = report_timestamp[8 * (3 - i) +: 8];
    end
    report_frame[8 * 20 +: 8] = 8'd2;
    for (int k = 0; k < 2; k++) begin
      report_frame[8 * (21 + 9 * k) +: 8] = 8'h0F;
      for (int p = 0; p < 4; p++) begin
        report_frame[8 * (22 + 9 * k + 2 * p) +: 8] = report_values[64 * k + 16 * p + 8 +: 8];
        report_frame[8 * (23 + 9 * k + 2 * p) +: 8] = report_values[64 * k + 16 * p +: 8];
      end
    end
  end

  assign report_row = report_frame[128 * stage_row[1] +: 128];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= stage_valid[1] && !line_flush;
    end
  end

  always_ff @(posedge clock) begin
    row_data <= stage_report[1] ? report_row : staging_captured;
  end

  // Release jobs: first page, page count, queue, and whether the frame was sent

  logic job_push;
  logic job_pop;
  logic [5:0] job_push_page;
  logic [4:0] job_push_pages;
  logic [4:0] job_push_queue;
  logic job_push_sent;
  logic [16:0] jobs [JOB_DEPTH];
  logic [1:0] job_write_pointer;
  logic [1:0] job_read_pointer;
  logic [2:0] job_count;

  // a purged entry is released at once, a read frame after its last row
  assign job_push = (purge_take && !purge_report) ||
                    (stage_valid[1] && stage_last[1] && !stage_report[1] && !line_flush);
  assign job_push_page = purge_take ? purge_page : stage_page[1];
  assign job_push_pages = purge_take ? 5'((12'(purge_length) + 12'd127) >> 7) : stage_pages[1];
  assign job_push_queue = purge_take ? purge_queue : stage_queue[1];
  assign job_push_sent = !purge_take;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      job_write_pointer <= '0;
      job_read_pointer <= '0;
      job_count <= '0;
    end else if (line_flush) begin
      job_write_pointer <= '0;
      job_read_pointer <= '0;
      job_count <= '0;
    end else begin
      if (job_push) begin
        job_write_pointer <= job_write_pointer + 2'd1;
      end
      if (job_pop) begin
        job_read_pointer <= job_read_pointer + 2'd1;
      end
      job_count <= job_count + 3'(job_push) - 3'(job_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (job_push) begin
      jobs[job_write_pointer] <= {job_push_sent, job_push_queue, job_push_pages, job_push_page};
    end
  end

  // Release engine

  logic release_active;
  logic [5:0] release_page;
  logic [4:0] release_pages_left;
  logic [4:0] release_queue;
  logic release_sent;
  logic [16:0] job_head;

  assign job_head = jobs[job_read_pointer];
  assign job_pop = !release_active && (job_count != 3'd0) && !line_flush;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      release_active <= 1'b0;
      line_fifo_write <= 1'b0;
      frame_sent <= 1'b0;
    end else if (line_flush) begin
      release_active <= 1'b0;
      line_fifo_write <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      line_fifo_write <= 1'b0;
      frame_sent <= 1'b0;
      if (job_pop) begin
        release_active <= 1'b1;
      end else if (release_active) begin
        line_fifo_write <= 1'b1;
        if (release_pages_left == 5'd0) begin
          release_active <= 1'b0;
          frame_sent <= release_sent;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (job_pop) begin
      release_sent <= job_head[16];
      release_queue <= job_head[15:11];
      release_pages_left <= job_head[10:6];
      release_page <= job_head[5:0];
    end else if (release_active) begin
      if (release_pages_left == 5'd0) begin
        line_fifo_data <= {2'b10, release_queue};
      end else begin
        line_fifo_data <= {1'b0, release_page};
        release_page <= links[release_page];
        release_pages_left <= release_pages_left - 5'd1;
      end
    end
  end

  // The release engine outpaces the frames, since a frame has more rows than pages plus one.
  always_ff @(posedge clock) begin
    if (reset_n && !line_flush) begin
      assert (!(job_push && (job_count == 3'(JOB_DEPTH)) && !job_pop));
      assert (!(take && plan_pop && read_active && !request_last));
      assert (!(purge_take && !purge_report && stage_valid[1] && stage_last[1] && !stage_report[1]));
    end
  end

endmodule
