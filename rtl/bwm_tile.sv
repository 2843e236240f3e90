// Monitor tile

module bwm_tile #(
  parameter int g_TILE = 0
) (
  input  logic         clk_core_i,
  input  logic         reset_core_i,
  input  logic         scan_en_i,
  input  logic [7:0]   cap_valid_i,
  input  logic [223:0] cap_addr_i,
  input  logic [95:0]  cap_id_i,
  input  logic [31:0]  cap_qos_i,
  input  logic [7:0]   cap_write_i,
  input  logic [63:0]  cap_bytes_i,
  input  logic [4:0]   bucket_index_i,
  input  logic         cfg_valid_i,
  input  logic         cfg_write_i,
  input  logic [15:2]  cfg_addr_i,
  input  logic [31:0]  cfg_wdata_i,
  input  logic [3:0]   cfg_wstrb_i,
  output logic [31:0]  cfg_rdata_o,
  input  logic         rec_read_i,
  input  logic [3:0]   rec_monitor_i,
  output logic [39:0]  rec_bytes_o,
  output logic [23:0]  rec_requests_o,
  output logic [1:0]   over_limit_o
);

  localparam logic [9:0] c_PAGE = 10'(4 + g_TILE);
  localparam logic [2:0] c_TILE = 3'(g_TILE);

  logic                  tile_selected;
  logic                  write_selected;
  logic                  read_selected;
  logic [31:0]           strobe_mask;
  logic [1:0][7:0][31:0] image;
  logic [1:0][31:0]      byte_limit;
  logic [1:0][23:0]      request_limit;
  logic [1:0][31:0]      sliding_bytes;
  logic [1:0][23:0]      sliding_requests;
  logic [63:0]           cap_bytes_d;
  logic [15:0]           drain;
  logic [15:0][12:0]     count_bytes;
  logic [15:0][4:0]      count_requests;
  logic                  drain_monitor;
  logic [4:0]            drain_bucket;
  logic [12:0]           drain_bytes;
  logic [4:0]            drain_requests;
  logic                  update_monitor;
  logic                  update_wrap;
  logic [12:0]           update_bytes;
  logic [4:0]            update_requests;
  logic [31:0]           stale_bytes;
  logic [19:0]           stale_requests;

  // Decode the two monitors' register pages
  assign tile_selected  = cfg_valid_i && cfg_addr_i[15:6] == c_PAGE;
  assign write_selected = tile_selected && cfg_write_i;
  assign read_selected  = tile_selected && !cfg_write_i;
  assign strobe_mask    = {{8{cfg_wstrb_i[3]}}, {8{cfg_wstrb_i[2]}}, {8{cfg_wstrb_i[1]}}, {8{cfg_wstrb_i[0]}}};

  // Delay the byte counts to meet the registered matches
  always_ff @(posedge clk_core_i) begin : proc_bytes
    if (reset_core_i) begin
      cap_bytes_d <= '0;
    end else begin
      cap_bytes_d <= cap_bytes_i;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_monitor
    logic [5:0]  write_register;
    logic [5:0]  clk_register;
    logic [27:0] base;
    logic [27:0] limit;
    logic [11:0] id_match;
    logic [11:0] id_mask;
    logic        read_enable;
    logic        write_enable;
    logic [15:0] qos_mask;
    logic [31:0] monitor_byte_limit;
    logic [23:0] monitor_request_limit;

    // Gate each register with its own write
    for (genvar r = 0; r < 6; r++) begin : gen_register
      assign write_register[r] = write_selected && cfg_addr_i[5:2] == {1'(k), 3'(r)};

      bwm_clock_gate u_gate (
        .clk_i         (clk_core_i),
        .enable_i      (write_register[r] || reset_core_i),
        .test_enable_i (scan_en_i),
        .clk_o         (clk_register[r])
      );
    end

    always_ff @(posedge clk_register[0]) begin : proc_base
      if (reset_core_i) begin
        base <= '0;
      end else begin
        base <= (base & ~strobe_mask[27:0]) | (cfg_wdata_i[27:0] & strobe_mask[27:0]);
      end
    end

    always_ff @(posedge clk_register[1]) begin : proc_limit
      if (reset_core_i) begin
        limit <= '0;
      end else begin
        limit <= (limit & ~strobe_mask[27:0]) | (cfg_wdata_i[27:0] & strobe_mask[27:0]);
      end
    end

    always_ff @(posedge clk_register[2]) begin : proc_id_filter
      if (reset_core_i) begin
        id_match <= '0;
        id_mask  <= '0;
      end else begin
        id_match <= (id_match & ~strobe_mask[11:0]) | (cfg_wdata_i[11:0] & strobe_mask[11:0]);
        id_mask  <= (id_mask & ~strobe_mask[27:16]) | (cfg_wdata_i[27:16] & strobe_mask[27:16]);
      end
    end

    always_ff @(posedge clk_register[3]) begin : proc_class_filter
      if (reset_core_i) begin
        read_enable  <= 1'b0;
        write_enable <= 1'b0;
        qos_mask     <= '0;
      end else begin
        read_enable  <= cfg_wstrb_i[0] ? cfg_wdata_i[0] : read_enable;
        write_enable <= cfg_wstrb_i[0] ? cfg_wdata_i[1] : write_enable;
        qos_mask     <= (qos_mask & ~strobe_mask[31:16]) | (cfg_wdata_i[31:16] & strobe_mask[31:16]);
      end
    end

    always_ff @(posedge clk_register[4]) begin : proc_byte_limit
      if (reset_core_i) begin
        monitor_byte_limit <= '1;
      end else begin
        monitor_byte_limit <= (monitor_byte_limit & ~strobe_mask) | (cfg_wdata_i & strobe_mask);
      end
    end

    always_ff @(posedge clk_register[5]) begin : proc_request_limit
      if (reset_core_i) begin
        monitor_request_limit <= '1;
      end else begin
        monitor_request_limit <= (monitor_request_limit & ~strobe_mask[23:0]) | (cfg_wdata_i[23:0] & strobe_mask[23:0]);
      end
    end

    assign byte_limit[k]    = monitor_byte_limit;
    assign request_limit[k] = monitor_request_limit;

    // Show the registers as they read
    assign image[k][0] = {4'd0, base};
    assign image[k][1] = {4'd0, limit};
    assign image[k][2] = {4'd0, id_mask, 4'd0, id_match};
    assign image[k][3] = {qos_mask, 14'd0, write_enable, read_enable};
    assign image[k][4] = monitor_byte_limit;
    assign image[k][5] = {8'd0, monitor_request_limit};
    assign image[k][6] = sliding_bytes[k];
    assign image[k][7] = {8'd0, sliding_requests[k]};

    // Match every tap against this monitor and count ahead of the bank
    for (genvar t = 0; t < 8; t++) begin : gen_tap
      logic match;

      bwm_filter u_filter (
        .clk_core_i     (clk_core_i),
        .reset_core_i   (reset_core_i),
        .cap_valid_i    (cap_valid_i[t]),
        .cap_addr_i     (cap_addr_i[28*t +: 28]),
        .cap_id_i       (cap_id_i[12*t +: 12]),
        .cap_qos_i      (cap_qos_i[4*t +: 4]),
        .cap_write_i    (cap_write_i[t]),
        .base_i         (base),
        .limit_i        (limit),
        .id_match_i     (id_match),
        .id_mask_i      (id_mask),
        .qos_mask_i     (qos_mask),
        .read_enable_i  (read_enable),
        .write_enable_i (write_enable),
        .match_o        (match)
      );

      bwm_precount u_precount (
        .clk_core_i       (clk_core_i),
        .reset_core_i     (reset_core_i),
        .match_i          (match),
        .bytes_i          (cap_bytes_d[8*t +: 8]),
        .drain_i          (drain[8*k + t]),
        .count_bytes_o    (count_bytes[8*k + t]),
        .count_requests_o (count_requests[8*k + t])
      );
    end
  end

  bwm_crossbar u_crossbar (
    .clk_core_i       (clk_core_i),
    .reset_core_i     (reset_core_i),
    .bucket_index_i   (bucket_index_i),
    .count_bytes_i    (count_bytes),
    .count_requests_i (count_requests),
    .drain_o          (drain),
    .drain_monitor_o  (drain_monitor),
    .drain_bucket_o   (drain_bucket),
    .drain_bytes_o    (drain_bytes),
    .drain_requests_o (drain_requests)
  );

  bwm_bank u_bank (
    .clk_core_i        (clk_core_i),
    .reset_core_i      (reset_core_i),
    .drain_monitor_i   (drain_monitor),
    .drain_bucket_i    (drain_bucket),
    .drain_bytes_i     (drain_bytes),
    .drain_requests_i  (drain_requests),
    .update_monitor_o  (update_monitor),
    .update_wrap_o     (update_wrap),
    .update_bytes_o    (update_bytes),
    .update_requests_o (update_requests),
    .stale_bytes_o     (stale_bytes),
    .stale_requests_o  (stale_requests)
  );

  bwm_roller u_roller (
    .clk_core_i         (clk_core_i),
    .reset_core_i       (reset_core_i),
    .scan_en_i          (scan_en_i),
    .update_monitor_i   (update_monitor),
    .update_wrap_i      (update_wrap),
    .update_bytes_i     (update_bytes),
    .update_requests_i  (update_requests),
    .stale_bytes_i      (stale_bytes),
    .stale_requests_i   (stale_requests),
    .byte_limit_i       (byte_limit),
    .request_limit_i    (request_limit),
    .rec_read_i         (rec_read_i && rec_monitor_i[3:1] == c_TILE),
    .rec_monitor_i      (rec_monitor_i[0]),
    .sliding_bytes_o    (sliding_bytes),
    .sliding_requests_o (sliding_requests),
    .rec_bytes_o        (rec_bytes_o),
    .rec_requests_o     (rec_requests_o),
    .over_limit_o       (over_limit_o)
  );

  // Return a register of the two monitors
  always_ff @(posedge clk_core_i) begin : proc_read
    if (reset_core_i) begin
      cfg_rdata_o <= '0;
    end else if (read_selected) begin
      cfg_rdata_o <= image[cfg_addr_i[5]][cfg_addr_i[4:2]];
    end else begin
      cfg_rdata_o <= '0;
    end
  end

endmodule
