// Register map

module bwm_regs #(
  parameter int g_MONITORS = 16
) (
  input  logic            clk_core_i,
  input  logic            reset_core_i,
  input  logic            reset_axi_i,
  input  logic            scan_en_i,

  input  logic            request_valid_i,
  input  logic            request_write_i,
  input  logic [15:2]     request_addr_i,
  input  logic [31:0]     request_wdata_i,
  input  logic [3:0]      request_wstrb_i,
  output logic            response_valid_o,
  output logic [31:0]     response_rdata_o,
  output logic            response_error_o,
  output logic            irq_level_o,

  output logic [15:0]     bucket_length_o,
  input  logic [4:0]      bucket_index_i,
  input  logic [63:0]     timestamp_i,
  input  logic [15:0]     over_limit_i,

  output logic [15:0]     record_enable_o,
  input  logic [15:0]     record_written_i,
  input  logic [16*5-1:0] record_count_i,
  input  logic [16*4-1:0] record_slot_i,
  output logic            record_read_o,
  output logic [1:0]      record_word_o,
  output logic [7:0]      record_number_o,
  input  logic            record_done_i,
  input  logic [31:0]     record_rdata_i,
  input  logic            record_error_i,

  output logic            cfg_valid_o,
  output logic            cfg_write_o,
  output logic [15:2]     cfg_addr_o,
  output logic [31:0]     cfg_wdata_o,
  output logic [3:0]      cfg_wstrb_o,
  input  logic [8*32-1:0] cfg_rdata_i
);

  localparam logic [31:0] c_BLOCK_ID = {24'h4257_01, 8'(g_MONITORS)};
  localparam logic [15:0] c_MIN_LENGTH = 16'd64;

  logic [15:0] irq_status_q;
  logic [15:0] irq_enable_q;
  logic [31:0] time_high_q;
  logic        cfg_wait_q;

  logic        is_block;
  logic        is_status;
  logic        is_monitor;
  logic        is_record;
  logic [3:0]  block_word;
  logic        monitor_access;
  logic        local_access;
  logic        block_write;
  logic        write_bucket_length;
  logic        write_record_enable;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        read_time_low;
  logic [15:0] byte_mask;
  logic [15:0] length_merged;
  logic [15:0] irq_clear;
  logic [31:0] local_rdata;
  logic [31:0] cfg_rdata;
  logic        response_next;

  logic clk_bucket_length;
  logic clk_record_enable;
  logic clk_irq_enable;
  logic clk_time_high;
  logic clk_cfg;
  logic clk_response;

  // Decode the address map
  assign is_block = (request_addr_i[15:6] == 10'h000);
  assign is_status = (request_addr_i[15:6] == 10'h010);
  assign is_monitor = (request_addr_i[15:8] == 8'h01) | (request_addr_i[15:8] == 8'h02);
  assign is_record = (request_addr_i[15:12] == 4'h1);
  assign block_word = request_addr_i[5:2];

  // Split the accesses by target
  assign monitor_access = request_valid_i & is_monitor;
  assign record_read_o = request_valid_i & ~request_write_i & is_record;
  assign local_access = request_valid_i & ~is_monitor & ~record_read_o;
  assign record_word_o = request_addr_i[3:2];
  assign record_number_o = request_addr_i[11:4];

  assign block_write = request_valid_i & request_write_i & is_block;
  assign write_bucket_length = block_write & (block_word == 4'd1);
  assign write_record_enable = block_write & (block_word == 4'd2);
  assign write_irq_status = block_write & (block_word == 4'd3);
  assign write_irq_enable = block_write & (block_word == 4'd4);
  assign read_time_low = local_access & ~request_write_i & is_block & (block_word == 4'd6);

  // Merge the written bytes
  assign byte_mask = {{8{request_wstrb_i[1]}}, {8{request_wstrb_i[0]}}};
  assign length_merged = (bucket_length_o & ~byte_mask) | (request_wdata_i[15:0] & byte_mask);
  assign irq_clear = write_irq_status ? (request_wdata_i[15:0] & byte_mask) : 16'd0;

  // Clamp the bucket length at 64
  bwm_clock_gate u_gate_bucket_length (
    .clk_i        (clk_core_i),
    .enable_i     (write_bucket_length | reset_core_i),
    .test_enable_i(scan_en_i),
    .clk_o        (clk_bucket_length)
  );

  always_ff @(posedge clk_bucket_length) begin : proc_bucket_length
    if (reset_core_i) begin
      bucket_length_o <= c_MIN_LENGTH;
    end else if (length_merged < c_MIN_LENGTH) begin
      bucket_length_o <= c_MIN_LENGTH;
    end else begin
      bucket_length_o <= length_merged;
    end
  end

  bwm_clock_gate u_gate_record_enable (
    .clk_i        (clk_core_i),
    .enable_i     (write_record_enable | reset_core_i),
    .test_enable_i(scan_en_i),
    .clk_o        (clk_record_enable)
  );

  always_ff @(posedge clk_record_enable) begin : proc_record_enable
    if (reset_core_i) begin
      record_enable_o <= '0;
    end else begin
      record_enable_o <= (record_enable_o & ~byte_mask) | (request_wdata_i[15:0] & byte_mask);
    end
  end

  bwm_clock_gate u_gate_irq_enable (
    .clk_i        (clk_core_i),
    .enable_i     (write_irq_enable | reset_core_i),
    .test_enable_i(scan_en_i),
    .clk_o        (clk_irq_enable)
  );

  always_ff @(posedge clk_irq_enable) begin : proc_irq_enable
    if (reset_core_i) begin
      irq_enable_q <= '0;
    end else begin
      irq_enable_q <= (irq_enable_q & ~byte_mask) | (request_wdata_i[15:0] & byte_mask);
    end
  end

  // Let a new record win over a clear
  always_ff @(posedge clk_core_i) begin : proc_irq_status
    if (reset_core_i) begin
      irq_status_q <= '0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | record_written_i;
    end
  end

  assign irq_level_o = |(irq_status_q & irq_enable_q);

  // Copy the high word
  bwm_clock_gate u_gate_time_high (
    .clk_i        (clk_core_i),
    .enable_i     (read_time_low | reset_core_i),
    .test_enable_i(scan_en_i),
    .clk_o        (clk_time_high)
  );

  always_ff @(posedge clk_time_high) begin : proc_time_high
    if (reset_core_i) begin
      time_high_q <= '0;
    end else begin
      time_high_q <= timestamp_i[63:32];
    end
  end

  // Select the local read data
  always_comb begin : proc_local_rdata
    local_rdata = '0;
    if (is_block) begin
      case (block_word)
        4'd0: local_rdata = c_BLOCK_ID;
        4'd1: local_rdata = {16'd0, bucket_length_o};
        4'd2: local_rdata = {16'd0, record_enable_o};
        4'd3: local_rdata = {16'd0, irq_status_q};
        4'd4: local_rdata = {16'd0, irq_enable_q};
        4'd5: local_rdata = {16'd0, over_limit_i};
        4'd6: local_rdata = timestamp_i[31:0];
        4'd7: local_rdata = time_high_q;
        4'd8: local_rdata = {27'd0, bucket_index_i};
        default: local_rdata = '0;
      endcase
    end else if (is_status) begin
      local_rdata[11:8] = record_slot_i[4*block_word +: 4];
      local_rdata[4:0] = record_count_i[5*block_word +: 5];
    end
  end

  // Drive the tile configuration bus
  always_ff @(posedge clk_core_i) begin : proc_cfg_valid
    if (reset_core_i | reset_axi_i) begin
      cfg_valid_o <= 1'b0;
      cfg_wait_q <= 1'b0;
    end else begin
      cfg_valid_o <= monitor_access;
      cfg_wait_q <= cfg_valid_o;
    end
  end

  bwm_clock_gate u_gate_cfg (
    .clk_i        (clk_core_i),
    .enable_i     (monitor_access | reset_core_i),
    .test_enable_i(scan_en_i),
    .clk_o        (clk_cfg)
  );

  always_ff @(posedge clk_cfg) begin : proc_cfg_payload
    if (reset_core_i) begin
      cfg_write_o <= 1'b0;
      cfg_addr_o <= '0;
      cfg_wdata_o <= '0;
      cfg_wstrb_o <= '0;
    end else begin
      cfg_write_o <= request_write_i;
      cfg_addr_o <= request_addr_i;
      cfg_wdata_o <= request_wdata_i;
      cfg_wstrb_o <= request_wstrb_i;
    end
  end

  // Collect the tile read data
  always_comb begin : proc_cfg_rdata
    cfg_rdata = '0;
    for (int tile = 0; tile < 8; tile++) begin
      cfg_rdata = cfg_rdata | cfg_rdata_i[32*tile +: 32];
    end
  end

  // Register the response
  assign response_next = local_access | cfg_wait_q | record_done_i;

  always_ff @(posedge clk_core_i) begin : proc_response_valid
    if (reset_core_i | reset_axi_i) begin
      response_valid_o <= 1'b0;
    end else begin
      response_valid_o <= response_next;
    end
  end

  bwm_clock_gate u_gate_response (
    .clk_i        (clk_core_i),
    .enable_i     (response_next | reset_core_i),
    .test_enable_i(scan_en_i),
    .clk_o        (clk_response)
  );

  always_ff @(posedge clk_response) begin : proc_response_data
    if (reset_core_i) begin
      response_rdata_o <= '0;
      response_error_o <= 1'b0;
    end else begin
      response_rdata_o <= ({32{local_access}} & local_rdata)
                        | ({32{cfg_wait_q}} & cfg_rdata)
                        | ({32{record_done_i}} & record_rdata_i);
      response_error_o <= record_done_i & record_error_i;
    end
  end

endmodule
