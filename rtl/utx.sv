// Upstream burst transmitter top: reset synchronizers, crossings, memories and units
module utx
  import utx_pkg::*;
#(
  parameter int LLID_COUNT = 2,
  parameter int RING_NODE = 1
) (
  input  logic         clk_line,
  input  logic         clk_client,
  input  logic         clk_ring,
  input  logic         rst_line_n,
  input  logic         rst_client_n,
  input  logic         rst_ring_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [4:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic [31:0]  dsr_mpcp_time,
  input  logic         dsr_gate_valid,
  input  logic [31:0]  dsr_gate_start,
  input  logic [15:0]  dsr_gate_length,
  input  logic [2:0]   dsr_gate_llid,
  input  logic         dsr_gate_force_report,
  output logic         dsr_gate_ready,
  output logic         dsr_fit_done,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  output logic [131:0] serdes_txd,
  output logic         laser_en
);

  // line pipeline latencies: plan pop to first row, and fec_go to the first stream slots
  localparam int READER_LATENCY = 4;
  localparam int FEC_LATENCY = 5;

  // The first block pair reaches the elastic buffer READER_LATENCY + 7 cycles after data_launch
  // (plan pop, MAC framer output delay, PCS encoder and buffer write), and the FEC takes its first
  // pair FEC_LATENCY cycles before the stream starts. This lead leaves two pairs waiting then.
  localparam int LAUNCH_LEAD = FEC_LATENCY + READER_LATENCY + 8;

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  // resets
  logic line_reset_n;
  logic client_reset_n;
  logic ring_reset_n;
  logic ring_state_reset_n;
  logic line_reset_ring_n;
  logic client_reset_ring_n;

  utx_reset_sync u_line_reset_sync (
    .clock                (clk_line),
    .reset_n              (rst_line_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (line_reset_n),
    .clocked_reset_n      ()
  );

  utx_reset_sync u_client_reset_sync (
    .clock                (clk_client),
    .reset_n              (rst_client_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (client_reset_n),
    .clocked_reset_n      ()
  );

  utx_reset_sync #(
    .CLOCKED_OUTPUT (1'b1)
  ) u_ring_reset_sync (
    .clock                (clk_ring),
    .reset_n              (rst_ring_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (ring_reset_n),
    .clocked_reset_n      (ring_state_reset_n)
  );

  utx_reset_sync u_line_reset_ring_sync (
    .clock                (clk_ring),
    .reset_n              (rst_line_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (line_reset_ring_n),
    .clocked_reset_n      ()
  );

  utx_reset_sync u_client_reset_ring_sync (
    .clock                (clk_ring),
    .reset_n              (rst_client_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (client_reset_ring_n),
    .clocked_reset_n      ()
  );

  // ready flags
  logic line_ready;
  logic client_ready;
  logic line_ready_client;
  logic client_ready_line;
  logic line_flush;
  logic client_open;

  utx_sync #(.WIDTH(1)) u_line_ready_sync (
    .clock    (clk_client),
    .reset_n  (client_reset_n),
    .data_in  (line_ready),
    .data_out (line_ready_client)
  );

  utx_sync #(.WIDTH(1)) u_client_ready_sync (
    .clock    (clk_line),
    .reset_n  (line_reset_n),
    .data_in  (client_ready),
    .data_out (client_ready_line)
  );

  // configuration
  logic                          line_config_loaded;
  logic                          client_config_loaded;
  logic                          cfg_line_enable;
  logic [7:0]                    cfg_sync_cycles;
  logic [31:0]                   cfg_grant_window;
  logic [57:0]                   cfg_scrambler_seed;
  logic [47:0]                   cfg_mac_sa;
  logic [16*LLID_COUNT-1:0]      cfg_llid_value;
  logic [128*LLID_COUNT-1:0]     cfg_threshold;
  logic                          cfg_client_enable;
  logic [7*LLID_COUNT-1:0]       cfg_page_quota;
  logic [127:0]                  line_status;
  logic [112+24*LLID_COUNT-1:0]  client_counters;

  // client domain
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_byte_count;
  logic         beat_first;
  logic         beat_last;
  logic [6:0]   beat_index;
  logic [2:0]   beat_llid;
  logic [1:0]   beat_priority;
  logic         beat_ready;
  logic         staging_write_enable;
  logic [8:0]   staging_write_address;
  logic [127:0] staging_write_data;
  logic [1:0]   descriptor_write_enable;
  logic [7:0]   descriptor_write_address;
  logic [31:0]  descriptor_write_data;
  logic         publish_write;
  logic [17:0]  publish_data;
  logic         publish_full;
  logic         release_read;
  logic [6:0]   release_data;
  logic         release_empty;

  utx_axis_ingress u_axis_ingress (
    .clock           (clk_client),
    .reset_n         (client_reset_n),
    .scan_enable     (scan_en),
    .open            (client_open),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_byte_count (beat_byte_count),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_index      (beat_index),
    .beat_llid       (beat_llid),
    .beat_priority   (beat_priority),
    .beat_ready      (beat_ready)
  );

  utx_queue_manager #(.LLID_COUNT(LLID_COUNT)) u_queue_manager (
    .clock                    (clk_client),
    .reset_n                  (client_reset_n),
    .client_config_loaded     (client_config_loaded),
    .line_ready_client        (line_ready_client),
    .client_ready             (client_ready),
    .client_open              (client_open),
    .beat_valid               (beat_valid),
    .beat_data                (beat_data),
    .beat_byte_count          (beat_byte_count),
    .beat_first               (beat_first),
    .beat_last                (beat_last),
    .beat_index               (beat_index),
    .beat_llid                (beat_llid),
    .beat_priority            (beat_priority),
    .beat_ready               (beat_ready),
    .cfg_client_enable        (cfg_client_enable),
    .cfg_page_quota           (cfg_page_quota),
    .staging_write_enable     (staging_write_enable),
    .staging_write_address    (staging_write_address),
    .staging_write_data       (staging_write_data),
    .descriptor_write_enable  (descriptor_write_enable),
    .descriptor_write_address (descriptor_write_address),
    .descriptor_write_data    (descriptor_write_data),
    .publish_write            (publish_write),
    .publish_data             (publish_data),
    .publish_full             (publish_full),
    .release_read             (release_read),
    .release_data             (release_data),
    .release_empty            (release_empty),
    .counters                 (client_counters)
  );

  // control crossings
  logic        client_fifo_empty;
  logic [17:0] client_fifo_data;
  logic        client_fifo_pop;
  logic        line_fifo_write;
  logic [6:0]  line_fifo_data;

  utx_async_fifo #(.WIDTH(18), .DEPTH(8)) u_client_to_line_fifo (
    .write_clock   (clk_client),
    .write_reset_n (client_reset_n),
    .write_clear   (!client_open),
    .write_enable  (publish_write),
    .write_data    (publish_data),
    .write_full    (publish_full),
    .read_clock    (clk_line),
    .read_reset_n  (line_reset_n),
    .read_clear    (line_flush),
    .read_enable   (client_fifo_pop),
    .read_data     (client_fifo_data),
    .read_empty    (client_fifo_empty)
  );

  utx_async_fifo #(.WIDTH(7), .DEPTH(16)) u_line_to_client_fifo (
    .write_clock   (clk_line),
    .write_reset_n (line_reset_n),
    .write_clear   (line_flush),
    .write_enable  (line_fifo_write),
    .write_data    (line_fifo_data),
    .write_full    (),
    .read_clock    (clk_client),
    .read_reset_n  (client_reset_n),
    .read_clear    (!client_open),
    .read_enable   (release_read),
    .read_data     (release_data),
    .read_empty    (release_empty)
  );

  // staging buffer: SRAM i holds bytes 4i to 4i+3 of a row
  logic         staging_read_enable;
  logic [8:0]   staging_read_address;
  logic [127:0] staging_read_data;

  utx_sram_512x32 u_staging_0 (
    .write_clock   (clk_client),
    .write_enable  (staging_write_enable),
    .write_address (staging_write_address),
    .write_data    (staging_write_data[31:0]),
    .read_clock    (clk_line),
    .read_enable   (staging_read_enable),
    .read_address  (staging_read_address),
    .read_data     (staging_read_data[31:0])
  );

  utx_sram_512x32 u_staging_1 (
    .write_clock   (clk_client),
    .write_enable  (staging_write_enable),
    .write_address (staging_write_address),
    .write_data    (staging_write_data[63:32]),
    .read_clock    (clk_line),
    .read_enable   (staging_read_enable),
    .read_address  (staging_read_address),
    .read_data     (staging_read_data[63:32])
  );

  utx_sram_512x32 u_staging_2 (
    .write_clock   (clk_client),
    .write_enable  (staging_write_enable),
    .write_address (staging_write_address),
    .write_data    (staging_write_data[95:64]),
    .read_clock    (clk_line),
    .read_enable   (staging_read_enable),
    .read_address  (staging_read_address),
    .read_data     (staging_read_data[95:64])
  );

  utx_sram_512x32 u_staging_3 (
    .write_clock   (clk_client),
    .write_enable  (staging_write_enable),
    .write_address (staging_write_address),
    .write_data    (staging_write_data[127:96]),
    .read_clock    (clk_line),
    .read_enable   (staging_read_enable),
    .read_address  (staging_read_address),
    .read_data     (staging_read_data[127:96])
  );

  // descriptor rings: even slots in u_descriptor_0, odd slots in u_descriptor_1
  logic        descriptor_read_enable;
  logic [7:0]  descriptor_even_address;
  logic [7:0]  descriptor_odd_address;
  logic [31:0] descriptor_even_data;
  logic [31:0] descriptor_odd_data;

  utx_sram_256x32 u_descriptor_0 (
    .write_clock   (clk_client),
    .write_enable  (descriptor_write_enable[0]),
    .write_address (descriptor_write_address),
    .write_data    (descriptor_write_data),
    .read_clock    (clk_line),
    .read_enable   (descriptor_read_enable),
    .read_address  (descriptor_even_address),
    .read_data     (descriptor_even_data)
  );

  utx_sram_256x32 u_descriptor_1 (
    .write_clock   (clk_client),
    .write_enable  (descriptor_write_enable[1]),
    .write_address (descriptor_write_address),
    .write_data    (descriptor_write_data),
    .read_clock    (clk_line),
    .read_enable   (descriptor_read_enable),
    .read_address  (descriptor_odd_address),
    .read_data     (descriptor_odd_data)
  );

  // line domain
  logic         link_write;
  logic [5:0]   link_page;
  logic [5:0]   link_next;
  logic         plan_valid;
  logic         plan_report;
  logic [4:0]   plan_queue;
  logic [2:0]   plan_llid;
  logic [5:0]   plan_page;
  logic [10:0]  plan_length;
  logic         plan_last;
  logic         plan_pop;
  logic         plan_purge;
  logic         purge_report;
  logic [4:0]   purge_queue;
  logic [5:0]   purge_page;
  logic [10:0]  purge_length;
  logic         burst_start;
  logic [7:0]   burst_sync_cycles;
  logic [15:0]  burst_data_blocks;
  logic         burst_done;
  logic [31:0]  report_timestamp;
  logic [127:0] report_values;
  logic         frame_sent;
  logic         row_valid;
  logic [127:0] row_data;
  logic         data_launch;
  logic         mac_active;
  logic         mac_delete;
  logic [127:0] mac_data;
  logic [15:0]  mac_control;
  logic [1:0]   elastic_pop;
  logic [6:0]   elastic_level;
  logic [65:0]  elastic_head0;
  logic [65:0]  elastic_head1;
  logic [6:0]   elastic_high_water;
  logic         fec_go;
  logic [65:0]  fec_lane0;
  logic [65:0]  fec_lane1;
  logic         fec_last;

  utx_grant_scheduler #(.LLID_COUNT(LLID_COUNT)) u_grant_scheduler (
    .clock                   (clk_line),
    .reset_n                 (line_reset_n),
    .scan_enable             (scan_en),
    .dsr_mpcp_time           (dsr_mpcp_time),
    .dsr_gate_valid          (dsr_gate_valid),
    .dsr_gate_start          (dsr_gate_start),
    .dsr_gate_length         (dsr_gate_length),
    .dsr_gate_llid           (dsr_gate_llid),
    .dsr_gate_force_report   (dsr_gate_force_report),
    .dsr_gate_ready          (dsr_gate_ready),
    .dsr_fit_done            (dsr_fit_done),
    .line_config_loaded      (line_config_loaded),
    .client_ready_line       (client_ready_line),
    .line_ready              (line_ready),
    .line_flush              (line_flush),
    .cfg_line_enable         (cfg_line_enable),
    .cfg_sync_cycles         (cfg_sync_cycles),
    .cfg_grant_window        (cfg_grant_window),
    .cfg_threshold           (cfg_threshold),
    .client_fifo_empty       (client_fifo_empty),
    .client_fifo_data        (client_fifo_data),
    .client_fifo_pop         (client_fifo_pop),
    .link_write              (link_write),
    .link_page               (link_page),
    .link_next               (link_next),
    .descriptor_read_enable  (descriptor_read_enable),
    .descriptor_even_address (descriptor_even_address),
    .descriptor_odd_address  (descriptor_odd_address),
    .descriptor_even_data    (descriptor_even_data),
    .descriptor_odd_data     (descriptor_odd_data),
    .plan_valid              (plan_valid),
    .plan_report             (plan_report),
    .plan_queue              (plan_queue),
    .plan_llid               (plan_llid),
    .plan_page               (plan_page),
    .plan_length             (plan_length),
    .plan_last               (plan_last),
    .plan_pop                (plan_pop),
    .plan_purge              (plan_purge),
    .purge_report            (purge_report),
    .purge_queue             (purge_queue),
    .purge_page              (purge_page),
    .purge_length            (purge_length),
    .burst_start             (burst_start),
    .burst_sync_cycles       (burst_sync_cycles),
    .burst_data_blocks       (burst_data_blocks),
    .burst_done              (burst_done),
    .report_timestamp        (report_timestamp),
    .report_values           (report_values),
    .frame_sent              (frame_sent),
    .elastic_high_water      (elastic_high_water),
    .line_status             (line_status)
  );

  utx_frame_reader u_frame_reader (
    .clock                (clk_line),
    .reset_n              (line_reset_n),
    .plan_valid           (plan_valid),
    .plan_report          (plan_report),
    .plan_queue           (plan_queue),
    .plan_page            (plan_page),
    .plan_length          (plan_length),
    .plan_pop             (plan_pop),
    .plan_purge           (plan_purge),
    .purge_report         (purge_report),
    .purge_queue          (purge_queue),
    .purge_page           (purge_page),
    .purge_length         (purge_length),
    .link_write           (link_write),
    .link_page            (link_page),
    .link_next            (link_next),
    .line_flush           (line_flush),
    .report_timestamp     (report_timestamp),
    .report_values        (report_values),
    .cfg_mac_sa           (cfg_mac_sa),
    .staging_read_enable  (staging_read_enable),
    .staging_read_address (staging_read_address),
    .staging_read_data    (staging_read_data),
    .row_valid            (row_valid),
    .row_data             (row_data),
    .line_fifo_write      (line_fifo_write),
    .line_fifo_data       (line_fifo_data),
    .frame_sent           (frame_sent)
  );

  utx_mac_framer #(
    .LLID_COUNT     (LLID_COUNT),
    .READER_LATENCY (READER_LATENCY)
  ) u_mac_framer (
    .clock             (clk_line),
    .reset_n           (line_reset_n),
    .burst_start       (burst_start),
    .data_launch       (data_launch),
    .burst_data_blocks (burst_data_blocks),
    .elastic_level     (elastic_level),
    .line_flush        (line_flush),
    .cfg_llid_value    (cfg_llid_value),
    .plan_valid        (plan_valid),
    .plan_llid         (plan_llid),
    .plan_length       (plan_length),
    .plan_last         (plan_last),
    .plan_pop          (plan_pop),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .mac_active        (mac_active),
    .mac_delete        (mac_delete),
    .mac_data          (mac_data),
    .mac_control       (mac_control)
  );

  utx_pcs u_pcs (
    .clock              (clk_line),
    .reset_n            (line_reset_n),
    .scan_enable        (scan_en),
    .mac_active         (mac_active),
    .mac_delete         (mac_delete),
    .mac_data           (mac_data),
    .mac_control        (mac_control),
    .data_launch        (data_launch),
    .cfg_scrambler_seed (cfg_scrambler_seed),
    .elastic_pop        (elastic_pop),
    .elastic_level      (elastic_level),
    .elastic_head0      (elastic_head0),
    .elastic_head1      (elastic_head1),
    .elastic_high_water (elastic_high_water)
  );

  utx_fec u_fec (
    .clock             (clk_line),
    .reset_n           (line_reset_n),
    .scan_enable       (scan_en),
    .fec_go            (fec_go),
    .burst_data_blocks (burst_data_blocks),
    .elastic_level     (elastic_level),
    .elastic_head0     (elastic_head0),
    .elastic_head1     (elastic_head1),
    .elastic_pop       (elastic_pop),
    .fec_lane0         (fec_lane0),
    .fec_lane1         (fec_lane1),
    .fec_last          (fec_last)
  );

  utx_burst_framer #(
    .LAUNCH_LEAD (LAUNCH_LEAD),
    .FEC_LATENCY (FEC_LATENCY)
  ) u_burst_framer (
    .clock             (clk_line),
    .reset_n           (line_reset_n),
    .test_mode         (test_mode),
    .burst_start       (burst_start),
    .burst_sync_cycles (burst_sync_cycles),
    .fec_lane0         (fec_lane0),
    .fec_lane1         (fec_lane1),
    .fec_last          (fec_last),
    .serdes_txd        (serdes_txd),
    .laser_en          (laser_en),
    .data_launch       (data_launch),
    .fec_go            (fec_go),
    .burst_done        (burst_done)
  );

  // register ring
  utx_ring_node #(
    .LLID_COUNT (LLID_COUNT),
    .RING_NODE  (RING_NODE)
  ) u_ring_node (
    .clk_ring             (clk_ring),
    .clk_line             (clk_line),
    .clk_client           (clk_client),
    .ring_reset_n         (ring_reset_n),
    .ring_state_reset_n   (ring_state_reset_n),
    .line_reset_n         (line_reset_n),
    .client_reset_n       (client_reset_n),
    .line_reset_ring_n    (line_reset_ring_n),
    .client_reset_ring_n  (client_reset_ring_n),
    .scan_enable          (scan_en),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .cfg_line_enable      (cfg_line_enable),
    .cfg_sync_cycles      (cfg_sync_cycles),
    .cfg_grant_window     (cfg_grant_window),
    .cfg_scrambler_seed   (cfg_scrambler_seed),
    .cfg_mac_sa           (cfg_mac_sa),
    .cfg_llid_value       (cfg_llid_value),
    .cfg_threshold        (cfg_threshold),
    .line_config_loaded   (line_config_loaded),
    .cfg_client_enable    (cfg_client_enable),
    .cfg_page_quota       (cfg_page_quota),
    .client_config_loaded (client_config_loaded),
    .line_counters        (line_status),
    .client_counters      (client_counters)
  );

endmodule
