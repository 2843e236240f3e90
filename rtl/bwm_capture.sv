// Tap capture row

module bwm_capture (
  input  logic         clk_core_i,
  input  logic         reset_core_i,
  input  logic         scan_en_i,
  input  logic [7:0]   tap_valid_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [319:0] tap_addr_i,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [95:0]  tap_id_i,
  input  logic [31:0]  tap_qos_i,
  input  logic [7:0]   tap_write_i,
  input  logic [63:0]  tap_bytes_i,
  output logic [7:0]   cap_valid_o,
  output logic [223:0] cap_addr_o,
  output logic [95:0]  cap_id_o,
  output logic [31:0]  cap_qos_o,
  output logic [7:0]   cap_write_o,
  output logic [63:0]  cap_bytes_o,
  input  logic [15:0]  over_limit_i,
  output logic [15:0]  over_limit_o
);

  // Take the valid bits on every edge
  always_ff @(posedge clk_core_i) begin : proc_valid
    if (reset_core_i) begin
      cap_valid_o <= '0;
    end else begin
      cap_valid_o <= tap_valid_i;
    end
  end

  // Take a record's data only when it is valid
  // Address bits 11..0 are left unread, because the filters work on
  // 4 KiB pages.
  for (genvar t = 0; t < 8; t++) begin : gen_tap
    logic        clk_data;
    logic [27:0] address;
    logic [11:0] id;
    logic [3:0]  qos;
    logic        write;
    logic [7:0]  bytes;

    bwm_clock_gate u_gate (
      .clk_i         (clk_core_i),
      .enable_i      (tap_valid_i[t] || reset_core_i),
      .test_enable_i (scan_en_i),
      .clk_o         (clk_data)
    );

    always_ff @(posedge clk_data) begin : proc_data
      if (reset_core_i) begin
        address <= '0;
        id      <= '0;
        qos     <= '0;
        write   <= 1'b0;
        bytes   <= '0;
      end else begin
        address <= tap_addr_i[40*t+12 +: 28];
        id      <= tap_id_i[12*t +: 12];
        qos     <= tap_qos_i[4*t +: 4];
        write   <= tap_write_i[t];
        bytes   <= tap_bytes_i[8*t +: 8];
      end
    end

    assign cap_addr_o[28*t +: 28] = address;
    assign cap_id_o[12*t +: 12]   = id;
    assign cap_qos_o[4*t +: 4]    = qos;
    assign cap_write_o[t]         = write;
    assign cap_bytes_o[8*t +: 8]  = bytes;
  end

  // Register the over-limit bits at the pins
  always_ff @(posedge clk_core_i) begin : proc_over_limit
    if (reset_core_i) begin
      over_limit_o <= '0;
    end else begin
      over_limit_o <= over_limit_i;
    end
  end

endmodule
