// Bandwidth monitor bank

module bwm #(
  parameter int g_MONITORS = 16
) (
  input  logic         clk_core_i,
  input  logic         clk_axi_i,
  input  logic         clk_sys_i,
  input  logic         reset_core_n_i,
  input  logic         reset_axi_n_i,
  input  logic         reset_sys_n_i,

  input  logic [7:0]   tap_valid_i,
  input  logic [7:0]   tap_write_i,
  input  logic [319:0] tap_addr_i,
  input  logic [95:0]  tap_id_i,
  input  logic [31:0]  tap_qos_i,
  input  logic [63:0]  tap_bytes_i,
  output logic [15:0]  over_limit_o,

  input  logic [15:0]  s_axi_awaddr_i,
  input  logic         s_axi_awvalid_i,
  output logic         s_axi_awready_o,
  input  logic [31:0]  s_axi_wdata_i,
  input  logic [3:0]   s_axi_wstrb_i,
  input  logic         s_axi_wvalid_i,
  output logic         s_axi_wready_o,
  output logic [1:0]   s_axi_bresp_o,
  output logic         s_axi_bvalid_o,
  input  logic         s_axi_bready_i,
  input  logic [15:0]  s_axi_araddr_i,
  input  logic         s_axi_arvalid_i,
  output logic         s_axi_arready_o,
  output logic [31:0]  s_axi_rdata_o,
  output logic [1:0]   s_axi_rresp_o,
  output logic         s_axi_rvalid_o,
  input  logic         s_axi_rready_i,
  output logic         irq_o,

  input  logic [63:0]  sys_count_gray_i,

  input  logic         scan_en_i,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in_i,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out_o
);

  logic           reset_core;
  logic           reset_axi;
  logic           reset_sys;

  logic [7:0]     cap_valid;
  logic [8*28-1:0] cap_addr;
  logic [8*12-1:0] cap_id;
  logic [8*4-1:0] cap_qos;
  logic [7:0]     cap_write;
  logic [8*8-1:0] cap_bytes;
  logic [15:0]    tile_over_limit;

  logic [15:0]    bucket_length;
  logic [4:0]     bucket_index;
  logic           wrap;
  logic [63:0]    timestamp;

  logic           cfg_valid;
  logic           cfg_write;
  logic [15:2]    cfg_addr;
  logic [31:0]    cfg_wdata;
  logic [3:0]     cfg_wstrb;
  logic [8*32-1:0] cfg_rdata;

  logic           rec_read;
  logic [3:0]     rec_monitor;
  logic [8*40-1:0] rec_bytes;
  logic [8*24-1:0] rec_requests;

  logic           request_valid;
  logic           request_write;
  logic [15:2]    request_addr;
  logic [31:0]    request_wdata;
  logic [3:0]     request_wstrb;
  logic           response_valid;
  logic [31:0]    response_rdata;
  logic           response_error;
  logic           irq_level;

  logic [15:0]    record_enable;
  logic [15:0]    record_written;
  logic [16*5-1:0] record_count;
  logic [16*4-1:0] record_slot;
  logic           record_read;
  logic [1:0]     record_word;
  logic [7:0]     record_number;
  logic           record_done;
  logic [31:0]    record_rdata;
  logic           record_error;

  // Scan chains are stitched after placement
  assign scan_out_o = '0;

  // Release each reset into its own clock
  bwm_reset_sync u_reset_core (
    .clk_i    (clk_core_i),
    .reset_n_i(reset_core_n_i),
    .reset_o  (reset_core)
  );

  bwm_reset_sync u_reset_axi (
    .clk_i    (clk_axi_i),
    .reset_n_i(reset_axi_n_i),
    .reset_o  (reset_axi)
  );

  bwm_reset_sync u_reset_sys (
    .clk_i    (clk_sys_i),
    .reset_n_i(reset_sys_n_i),
    .reset_o  (reset_sys)
  );

  // Capture the taps and drive the over-limit pins
  bwm_capture u_capture (
    .clk_core_i  (clk_core_i),
    .reset_core_i(reset_core),
    .scan_en_i   (scan_en_i),
    .tap_valid_i (tap_valid_i),
    .tap_addr_i  (tap_addr_i),
    .tap_id_i    (tap_id_i),
    .tap_qos_i   (tap_qos_i),
    .tap_write_i (tap_write_i),
    .tap_bytes_i (tap_bytes_i),
    .cap_valid_o (cap_valid),
    .cap_addr_o  (cap_addr),
    .cap_id_o    (cap_id),
    .cap_qos_o   (cap_qos),
    .cap_write_o (cap_write),
    .cap_bytes_o (cap_bytes),
    .over_limit_i(tile_over_limit),
    .over_limit_o(over_limit_o)
  );

  // Place two monitors in each tile
  for (genvar b = 0; b < g_MONITORS / 2; b++) begin : gen_tile
    bwm_tile #(
      .g_TILE(b)
    ) u_tile (
      .clk_core_i    (clk_core_i),
      .reset_core_i  (reset_core),
      .scan_en_i     (scan_en_i),
      .cap_valid_i   (cap_valid),
      .cap_addr_i    (cap_addr),
      .cap_id_i      (cap_id),
      .cap_qos_i     (cap_qos),
      .cap_write_i   (cap_write),
      .cap_bytes_i   (cap_bytes),
      .bucket_index_i(bucket_index),
      .cfg_valid_i   (cfg_valid),
      .cfg_write_i   (cfg_write),
      .cfg_addr_i    (cfg_addr),
      .cfg_wdata_i   (cfg_wdata),
      .cfg_wstrb_i   (cfg_wstrb),
      .cfg_rdata_o   (cfg_rdata[32*b +: 32]),
      .rec_read_i    (rec_read),
      .rec_monitor_i (rec_monitor),
      .rec_bytes_o   (rec_bytes[40*b +: 40]),
      .rec_requests_o(rec_requests[24*b +: 24]),
      .over_limit_o  (tile_over_limit[2*b +: 2])
    );
  end

  // Serve the AXI4-Lite port
  bwm_axi u_axi (
    .clk_axi_i       (clk_axi_i),
    .reset_axi_i     (reset_axi),
    .clk_core_i      (clk_core_i),
    .reset_core_i    (reset_core),
    .scan_en_i       (scan_en_i),
    .s_axi_awaddr_i  (s_axi_awaddr_i),
    .s_axi_awvalid_i (s_axi_awvalid_i),
    .s_axi_awready_o (s_axi_awready_o),
    .s_axi_wdata_i   (s_axi_wdata_i),
    .s_axi_wstrb_i   (s_axi_wstrb_i),
    .s_axi_wvalid_i  (s_axi_wvalid_i),
    .s_axi_wready_o  (s_axi_wready_o),
    .s_axi_bresp_o   (s_axi_bresp_o),
    .s_axi_bvalid_o  (s_axi_bvalid_o),
    .s_axi_bready_i  (s_axi_bready_i),
    .s_axi_araddr_i  (s_axi_araddr_i),
    .s_axi_arvalid_i (s_axi_arvalid_i),
    .s_axi_arready_o (s_axi_arready_o),
    .s_axi_rdata_o   (s_axi_rdata_o),
    .s_axi_rresp_o   (s_axi_rresp_o),
    .s_axi_rvalid_o  (s_axi_rvalid_o),
    .s_axi_rready_i  (s_axi_rready_i),
    .irq_level_i     (irq_level),
    .irq_o           (irq_o),
    .request_valid_o (request_valid),
    .request_write_o (request_write),
    .request_addr_o  (request_addr),
    .request_wdata_o (request_wdata),
    .request_wstrb_o (request_wstrb),
    .response_valid_i(response_valid),
    .response_rdata_i(response_rdata),
    .response_error_i(response_error)
  );

  bwm_regs #(
    .g_MONITORS(g_MONITORS)
  ) u_regs (
    .clk_core_i      (clk_core_i),
    .reset_core_i    (reset_core),
    .reset_axi_i     (reset_axi),
    .scan_en_i       (scan_en_i),
    .request_valid_i (request_valid),
    .request_write_i (request_write),
    .request_addr_i  (request_addr),
    .request_wdata_i (request_wdata),
    .request_wstrb_i (request_wstrb),
    .response_valid_o(response_valid),
    .response_rdata_o(response_rdata),
    .response_error_o(response_error),
    .irq_level_o     (irq_level),
    .bucket_length_o (bucket_length),
    .bucket_index_i  (bucket_index),
    .timestamp_i     (timestamp),
    .over_limit_i    (over_limit_o),
    .record_enable_o (record_enable),
    .record_written_i(record_written),
    .record_count_i  (record_count),
    .record_slot_i   (record_slot),
    .record_read_o   (record_read),
    .record_word_o   (record_word),
    .record_number_o (record_number),
    .record_done_i   (record_done),
    .record_rdata_i  (record_rdata),
    .record_error_i  (record_error),
    .cfg_valid_o     (cfg_valid),
    .cfg_write_o     (cfg_write),
    .cfg_addr_o      (cfg_addr),
    .cfg_wdata_o     (cfg_wdata),
    .cfg_wstrb_o     (cfg_wstrb),
    .cfg_rdata_i     (cfg_rdata)
  );

  // Run the bucket ring and the time base
  bwm_tick u_tick (
    .clk_core_i     (clk_core_i),
    .reset_core_i   (reset_core),
    .bucket_length_i(bucket_length),
    .bucket_index_o (bucket_index),
    .wrap_o         (wrap)
  );

  bwm_timestamp u_timestamp (
    .clk_sys_i       (clk_sys_i),
    .reset_sys_i     (reset_sys),
    .sys_count_gray_i(sys_count_gray_i),
    .clk_core_i      (clk_core_i),
    .reset_core_i    (reset_core),
    .timestamp_o     (timestamp)
  );

  // Write and read the rate records
  bwm_records u_records (
    .clk_core_i      (clk_core_i),
    .reset_core_i    (reset_core),
    .reset_axi_i     (reset_axi),
    .scan_en_i       (scan_en_i),
    .wrap_i          (wrap),
    .record_enable_i (record_enable),
    .timestamp_i     (timestamp),
    .rec_read_o      (rec_read),
    .rec_monitor_o   (rec_monitor),
    .rec_bytes_i     (rec_bytes),
    .rec_requests_i  (rec_requests),
    .record_written_o(record_written),
    .record_count_o  (record_count),
    .record_slot_o   (record_slot),
    .read_request_i  (record_read),
    .read_word_i     (record_word),
    .read_number_i   (record_number),
    .read_done_o     (record_done),
    .read_rdata_o    (record_rdata),
    .read_error_o    (record_error)
  );

endmodule
