// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int g_CHAINS = 16,
  parameter int g_CYCLES = 1024
);

  localparam real c_HALF_PERIOD = 5.0;

  logic                clk_shift = 1'b0;
  logic [g_CHAINS-1:0] scan_in;
  wire  [g_CHAINS-1:0] scan_out;
  logic [g_CHAINS-1:0] pattern [0:g_CYCLES];
  logic [g_CHAINS-1:0] seen [0:g_CYCLES];

  // Shift clock on all three clock pins
  always #(c_HALF_PERIOD) clk_shift = ~clk_shift;

  bwm dut (
    .clk_core_i      (clk_shift),
    .clk_axi_i       (clk_shift),
    .clk_sys_i       (clk_shift),
    .reset_core_n_i  (1'b1),
    .reset_axi_n_i   (1'b1),
    .reset_sys_n_i   (1'b1),
    .tap_valid_i     ('0),
    .tap_write_i     ('0),
    .tap_addr_i      ('0),
    .tap_id_i        ('0),
    .tap_qos_i       ('0),
    .tap_bytes_i     ('0),
    .over_limit_o    (),
    .s_axi_awaddr_i  ('0),
    .s_axi_awvalid_i (1'b0),
    .s_axi_awready_o (),
    .s_axi_wdata_i   ('0),
    .s_axi_wstrb_i   ('0),
    .s_axi_wvalid_i  (1'b0),
    .s_axi_wready_o  (),
    .s_axi_bresp_o   (),
    .s_axi_bvalid_o  (),
    .s_axi_bready_i  (1'b0),
    .s_axi_araddr_i  ('0),
    .s_axi_arvalid_i (1'b0),
    .s_axi_arready_o (),
    .s_axi_rdata_o   (),
    .s_axi_rresp_o   (),
    .s_axi_rvalid_o  (),
    .s_axi_rready_i  (1'b0),
    .irq_o           (),
    .sys_count_gray_i('0),
    .scan_en_i       (1'b1),
    .scan_in_i       (scan_in),
    .scan_out_o      (scan_out)
  );

  // Draw a different random stream for each chain
  initial begin : proc_pattern
    logic [31:0] state [g_CHAINS];
    for (int k = 0; k < g_CHAINS; k++) begin
      state[k] = 32'h9E37_79B9 ^ (32'h0101_0101 * (k + 1));
    end
    for (int c = 0; c <= g_CYCLES; c++) begin
      for (int k = 0; k < g_CHAINS; k++) begin
        state[k] ^= state[k] << 13;
        state[k] ^= state[k] >> 17;
        state[k] ^= state[k] << 5;
        pattern[c][k] = state[k][0];
      end
    end
  end

  // Shift, sampling every output at the falling edge after each shift
  initial begin : proc_shift
    int errors;
    int first;
    bit found;
    bit parity;

    scan_in = '0;
    #1;
    scan_in = pattern[0];
    #1;
    seen[0] = scan_out;
    $display("scan: shifting %0d cycles on %0d chains", g_CYCLES, g_CHAINS);
    for (int c = 1; c <= g_CYCLES; c++) begin
      @(negedge clk_shift);
      seen[c] = scan_out;
      scan_in = pattern[c];
      if (c % 200 == 0) begin
        $display("scan: shift %0d of %0d", c, g_CYCLES);
      end
    end

    // Find the input and delay that each output follows
    errors = 0;
    for (int k = 0; k < g_CHAINS; k++) begin
      first = -1;
      for (int c = 0; c <= g_CYCLES; c++) begin
        if (!$isunknown(seen[c][k])) begin
          first = c;
          break;
        end
      end
      if (first < 0) begin
        $display("scan: chain %0d stays unknown for %0d shifts", k, g_CYCLES);
        errors++;
        continue;
      end
      found = 1'b0;
      for (int j = 0; j < g_CHAINS && !found; j++) begin
        parity = seen[first][k] ^ pattern[0][j];
        found = 1'b1;
        for (int c = first; c <= g_CYCLES; c++) begin
          if (seen[c][k] !== (pattern[c - first][j] ^ parity)) begin
            found = 1'b0;
            break;
          end
        end
        if (found) begin
          $display("scan: chain %0d follows scan_in_i[%0d] after %0d shifts, parity %0d", k, j, first, parity);
        end
      end
      if (!found) begin
        $display("scan: chain %0d is known from shift %0d on but follows no scan input", k, first);
        errors++;
      end
    end
    $display("scan: bench done, %0d chains without a match", errors);
    $finish;
  end

endmodule
