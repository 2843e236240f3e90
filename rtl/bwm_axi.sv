// AXI4-Lite slave

module bwm_axi (
  input  logic        clk_axi_i,
  input  logic        reset_axi_i,
  input  logic        clk_core_i,
  input  logic        reset_core_i,
  input  logic        scan_en_i,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_awaddr_i,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_awvalid_i,
  output logic        s_axi_awready_o,
  input  logic [31:0] s_axi_wdata_i,
  input  logic [3:0]  s_axi_wstrb_i,
  input  logic        s_axi_wvalid_i,
  output logic        s_axi_wready_o,
  output logic [1:0]  s_axi_bresp_o,
  output logic        s_axi_bvalid_o,
  input  logic        s_axi_bready_i,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_araddr_i,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_arvalid_i,
  output logic        s_axi_arready_o,
  output logic [31:0] s_axi_rdata_o,
  output logic [1:0]  s_axi_rresp_o,
  output logic        s_axi_rvalid_o,
  input  logic        s_axi_rready_i,

  input  logic        irq_level_i,
  output logic        irq_o,

  output logic        request_valid_o,
  output logic        request_write_o,
  output logic [15:2] request_addr_o,
  output logic [31:0] request_wdata_o,
  output logic [3:0]  request_wstrb_o,
  input  logic        response_valid_i,
  input  logic [31:0] response_rdata_i,
  input  logic        response_error_i
);

  logic write_ready_q;
  logic read_ready_q;
  logic busy_q;
  logic response_error_q;
  logic request_toggle_q;
  logic response_seen_q;
  logic request_seen_q;
  logic response_toggle_q;

  logic idle;
  logic write_offered;
  logic accept_write;
  logic accept_read;
  logic accept;
  logic finish;
  logic finish_read;

  logic clk_address;
  logic clk_write_data;
  logic clk_read_data;

  // Accept one transfer, writes first
  assign idle = ~busy_q & ~s_axi_bvalid_o & ~s_axi_rvalid_o;
  assign write_offered = s_axi_awvalid_i & s_axi_wvalid_i;
  assign accept_write = idle & ~reset_core_i & write_offered;
  assign accept_read = idle & ~reset_core_i & ~write_offered & s_axi_arvalid_i;
  assign accept = accept_write | accept_read;

  // Finish on response or core reset
  assign finish = busy_q & (reset_core_i | (response_toggle_q ^ response_seen_q));
  assign finish_read = finish & ~request_write_o;

  always_ff @(posedge clk_axi_i) begin : proc_handshake
    if (reset_axi_i) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
      busy_q <= 1'b0;
      s_axi_bvalid_o <= 1'b0;
      s_axi_rvalid_o <= 1'b0;
      response_error_q <= 1'b0;
    end else begin
      write_ready_q <= accept_write;
      read_ready_q <= accept_read;

      if (accept) begin
        busy_q <= 1'b1;
      end else if (finish) begin
        busy_q <= 1'b0;
      end

      if (finish & request_write_o) begin
        s_axi_bvalid_o <= 1'b1;
      end else if (s_axi_bready_i) begin
        s_axi_bvalid_o <= 1'b0;
      end

      if (finish_read) begin
        s_axi_rvalid_o <= 1'b1;
      end else if (s_axi_rready_i) begin
        s_axi_rvalid_o <= 1'b0;
      end

      if (finish) begin
        response_error_q <= reset_core_i | response_error_i;
      end
    end
  end

  assign s_axi_awready_o = write_ready_q;
  assign s_axi_wready_o = write_ready_q;
  assign s_axi_arready_o = read_ready_q;
  assign s_axi_bresp_o = {response_error_q, 1'b0};
  assign s_axi_rresp_o = {response_error_q, 1'b0};

  // Hold the request while served
  bwm_clock_gate u_gate_address (
    .clk_i        (clk_axi_i),
    .enable_i     (accept | reset_axi_i),
    .test_enable_i(scan_en_i),
    .clk_o        (clk_address)
  );

  always_ff @(posedge clk_address) begin : proc_address
    if (reset_axi_i) begin
      request_write_o <= 1'b0;
      request_addr_o <= '0;
    end else begin
      request_write_o <= accept_write;
      request_addr_o <= accept_write ? s_axi_awaddr_i[15:2] : s_axi_araddr_i[15:2];
    end
  end

  bwm_clock_gate u_gate_write_data (
    .clk_i        (clk_axi_i),
    .enable_i     (accept_write | reset_axi_i),
    .test_enable_i(scan_en_i),
    .clk_o        (clk_write_data)
  );

  always_ff @(posedge clk_write_data) begin : proc_write_data
    if (reset_axi_i) begin
      request_wdata_o <= '0;
      request_wstrb_o <= '0;
    end else begin
      request_wdata_o <= s_axi_wdata_i;
      request_wstrb_o <= s_axi_wstrb_i;
    end
  end

  // Capture the read data
  bwm_clock_gate u_gate_read_data (
    .clk_i        (clk_axi_i),
    .enable_i     (finish_read | reset_axi_i),
    .test_enable_i(scan_en_i),
    .clk_o        (clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin : proc_read_data
    if (reset_axi_i) begin
      s_axi_rdata_o <= '0;
    end else begin
      s_axi_rdata_o <= reset_core_i ? '0 : response_rdata_i;
    end
  end

  // The two clocks share rising edges, so the toggles cross as plain
  // one-cycle paths. Either reset clears both ends and drops a transfer.
  always_ff @(posedge clk_axi_i) begin : proc_axi_crossing
    if (reset_axi_i | reset_core_i) begin
      request_toggle_q <= 1'b0;
      response_seen_q <= 1'b0;
    end else begin
      if (accept) begin
        request_toggle_q <= ~request_toggle_q;
      end
      if (finish) begin
        response_seen_q <= response_toggle_q;
      end
    end
  end

  always_ff @(posedge clk_core_i) begin : proc_core_crossing
    if (reset_core_i | reset_axi_i) begin
      request_seen_q <= 1'b0;
      request_valid_o <= 1'b0;
      response_toggle_q <= 1'b0;
    end else begin
      request_seen_q <= request_toggle_q;
      request_valid_o <= request_toggle_q ^ request_seen_q;
      response_toggle_q <= response_toggle_q ^ response_valid_i;
    end
  end

  // Register the interrupt
  always_ff @(posedge clk_axi_i) begin : proc_irq
    if (reset_axi_i) begin
      irq_o <= 1'b0;
    end else begin
      irq_o <= irq_level_i;
    end
  end

endmodule
