// Rate record writer

module bwm_records (
  input  logic            clk_core_i,
  input  logic            reset_core_i,
  input  logic            reset_axi_i,
  input  logic            scan_en_i,

  input  logic            wrap_i,
  input  logic [15:0]     record_enable_i,
  input  logic [63:0]     timestamp_i,

  output logic            rec_read_o,
  output logic [3:0]      rec_monitor_o,
  input  logic [8*40-1:0] rec_bytes_i,
  input  logic [8*24-1:0] rec_requests_i,

  output logic [15:0]     record_written_o,
  output logic [16*5-1:0] record_count_o,
  output logic [16*4-1:0] record_slot_o,

  input  logic            read_request_i,
  input  logic [1:0]      read_word_i,
  input  logic [7:0]      read_number_i,
  output logic            read_done_o,
  output logic [31:0]     read_rdata_o,
  output logic            read_error_o
);

  // Load 22 so that the first request is registered 24 edges after the wrap.
  localparam logic [4:0] c_START_DELAY = 5'd22;

  logic [15:0] pending_q;
  logic [4:0]  delay_q;
  logic [63:0] stamp_q;
  logic        stage_valid_q;
  logic [3:0]  stage_monitor_q;
  logic [63:0] sums_q;
  logic        write_valid_q;
  logic [7:0]  write_addr_q;

  logic        read_pending_q;
  logic        memory_read_q;
  logic        latch_read_q;
  logic        slot_written_q;
  logic        latch_valid_q;
  logic [7:0]  latch_number_q;
  logic [31:0] latch_stamp_q;
  logic [63:0] latch_sums_q;

  logic        issue;
  logic [3:0]  next_monitor;
  logic [63:0] tile_sums;
  logic        read_wanted;
  logic        read_issue;
  logic [4:0]  read_count;
  logic        slot_written;
  logic        ram_enable;
  logic [7:0]  ram_addr;
  logic [63:0] stamp_rdata;
  logic [63:0] sums_rdata;
  logic        latch_hit;
  logic [31:0] latch_word;

  logic clk_stamp;
  logic clk_sums;
  logic clk_latch;

  // Keep the wrap timestamp
  bwm_clock_gate u_gate_stamp (
    .clk_i        (clk_core_i),
    .enable_i     (wrap_i | reset_core_i),
    .test_enable_i(scan_en_i),
    .clk_o        (clk_stamp)
  );

  always_ff @(posedge clk_stamp) begin : proc_stamp
    if (reset_core_i) begin
      stamp_q <= '0;
    end else begin
      stamp_q <= timestamp_i;
    end
  end

  assign issue = (delay_q == 5'd0) & (pending_q != 16'd0);

  // Pick the lowest pending monitor
  always_comb begin : proc_next_monitor
    next_monitor = '0;
    for (int monitor = 15; monitor >= 0; monitor--) begin
      if (pending_q[monitor]) begin
        next_monitor = 4'(monitor);
      end
    end
  end

  // Schedule the enabled monitors
  always_ff @(posedge clk_core_i) begin : proc_schedule
    if (reset_core_i) begin
      pending_q <= '0;
      delay_q <= '0;
    end else if (wrap_i) begin
      pending_q <= record_enable_i;
      delay_q <= c_START_DELAY;
    end else begin
      if (delay_q != 5'd0) begin
        delay_q <= delay_q - 5'd1;
      end
      if (issue) begin
        pending_q[next_monitor] <= 1'b0;
      end
    end
  end

  // Request the closed windows
  always_ff @(posedge clk_core_i) begin : proc_request
    if (reset_core_i) begin
      rec_read_o <= 1'b0;
      rec_monitor_o <= '0;
      stage_valid_q <= 1'b0;
      stage_monitor_q <= '0;
    end else begin
      rec_read_o <= issue;
      if (issue) begin
        rec_monitor_o <= next_monitor;
      end
      stage_valid_q <= rec_read_o;
      stage_monitor_q <= rec_monitor_o;
    end
  end

  // Register the tile sums
  always_comb begin : proc_tile_sums
    tile_sums = '0;
    for (int tile = 0; tile < 8; tile++) begin
      tile_sums = tile_sums | {rec_bytes_i[40*tile +: 40], rec_requests_i[24*tile +: 24]};
    end
  end

  bwm_clock_gate u_gate_sums (
    .clk_i        (clk_core_i),
    .enable_i     (stage_valid_q | reset_core_i),
    .test_enable_i(scan_en_i),
    .clk_o        (clk_sums)
  );

  always_ff @(posedge clk_sums) begin : proc_sums
    if (reset_core_i) begin
      sums_q <= '0;
    end else begin
      sums_q <= tile_sums;
    end
  end

  // Address the record slot
  always_ff @(posedge clk_core_i) begin : proc_write
    if (reset_core_i) begin
      write_valid_q <= 1'b0;
      write_addr_q <= '0;
    end else begin
      write_valid_q <= stage_valid_q;
      write_addr_q <= {stage_monitor_q, record_slot_o[4*stage_monitor_q +: 4]};
    end
  end

  // Advance the slot and count
  for (genvar monitor = 0; monitor < 16; monitor++) begin : gen_monitor
    logic [3:0] slot_q;
    logic [4:0] count_q;
    logic       clk_status;

    assign record_written_o[monitor] = write_valid_q & (write_addr_q[7:4] == 4'(monitor));

    bwm_clock_gate u_gate_status (
      .clk_i        (clk_core_i),
      .enable_i     (record_written_o[monitor] | reset_core_i),
      .test_enable_i(scan_en_i),
      .clk_o        (clk_status)
    );

    always_ff @(posedge clk_status) begin : proc_status
      if (reset_core_i) begin
        slot_q <= '0;
        count_q <= '0;
      end else begin
        slot_q <= slot_q + 4'd1;
        if (!count_q[4]) begin
          count_q <= count_q + 5'd1;
        end
      end
    end

    assign record_slot_o[4*monitor +: 4] = slot_q;
    assign record_count_o[5*monitor +: 5] = count_q;
  end

  // Give the writer the port first
  assign read_wanted = (read_request_i & (read_word_i == 2'd0)) | read_pending_q;
  assign read_issue = read_wanted & ~write_valid_q;
  assign ram_enable = write_valid_q | read_wanted;
  assign ram_addr = write_valid_q ? write_addr_q : read_number_i;

  // Slots fill in order, which makes slot s written when s is below the count.
  assign read_count = record_count_o[5*read_number_i[7:4] +: 5];
  assign slot_written = read_count[4] | (read_number_i[3:0] < read_count[3:0]);

  bwm_ram_1p u_stamp_ram (
    .clk_i   (clk_core_i),
    .enable_i(ram_enable),
    .write_i (write_valid_q),
    .addr_i  (ram_addr),
    .wdata_i (stamp_q),
    .rdata_o (stamp_rdata)
  );

  bwm_ram_1p u_sums_ram (
    .clk_i   (clk_core_i),
    .enable_i(ram_enable),
    .write_i (write_valid_q),
    .addr_i  (ram_addr),
    .wdata_i (sums_q),
    .rdata_o (sums_rdata)
  );

  always_ff @(posedge clk_core_i) begin : proc_read
    if (reset_core_i | reset_axi_i) begin
      read_pending_q <= 1'b0;
      memory_read_q <= 1'b0;
      latch_read_q <= 1'b0;
      slot_written_q <= 1'b0;
    end else begin
      read_pending_q <= read_wanted & write_valid_q;
      memory_read_q <= read_issue;
      latch_read_q <= read_request_i & (read_word_i != 2'd0);
      slot_written_q <= slot_written;
    end
  end

  // Latch words 1 to 3 on a word 0 read. Word 0 itself is always read from
  // the memory, so its half of the timestamp is not kept.
  bwm_clock_gate u_gate_latch (
    .clk_i        (clk_core_i),
    .enable_i     (memory_read_q | reset_core_i),
    .test_enable_i(scan_en_i),
    .clk_o        (clk_latch)
  );

  always_ff @(posedge clk_latch) begin : proc_latch
    if (reset_core_i) begin
      latch_number_q <= '0;
      latch_stamp_q <= '0;
      latch_sums_q <= '0;
    end else begin
      latch_number_q <= read_number_i;
      latch_stamp_q <= slot_written_q ? stamp_rdata[63:32] : '0;
      latch_sums_q <= slot_written_q ? sums_rdata : '0;
    end
  end

  always_ff @(posedge clk_core_i) begin : proc_latch_valid
    if (reset_core_i | reset_axi_i) begin
      latch_valid_q <= 1'b0;
    end else if (memory_read_q) begin
      latch_valid_q <= 1'b1;
    end
  end

  // Answer words 1 to 3 from the latch
  assign latch_hit = latch_valid_q & (latch_number_q == read_number_i);

  always_comb begin : proc_latch_word
    case (read_word_i)
      2'd1: latch_word = latch_stamp_q;
      2'd2: latch_word = latch_sums_q[55:24];
      default: latch_word = {latch_sums_q[63:56], latch_sums_q[23:0]};
    endcase
  end

  assign read_done_o = memory_read_q | latch_read_q;
  assign read_error_o = latch_read_q & ~latch_hit;

  always_comb begin : proc_read_rdata
    if (memory_read_q) begin
      read_rdata_o = slot_written_q ? stamp_rdata[31:0] : 32'd0;
    end else if (latch_hit) begin
      read_rdata_o = latch_word;
    end else begin
      read_rdata_o = '0;
    end
  end

endmodule
