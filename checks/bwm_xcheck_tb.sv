// Four-state reset bench

`timescale 1ns / 10fs

module bwm_xcheck_tb;

  localparam realtime c_CORE_HALF = 0.4717;
  localparam realtime c_SYS_HALF = 5.0;
  localparam realtime c_SYS_PHASE = 1.319;
  localparam realtime c_DRIVE = 0.1;
  localparam int c_CORE_RESET_CYCLES = 16;
  localparam int c_AXI_RESET_CYCLES = 8;
  localparam int c_SYS_RESET_CYCLES = 4;
  localparam int c_IDLE_CYCLES = 600;
  localparam int c_AFTER_CYCLES = 200;
  localparam int c_TIMEOUT_CYCLES = 64;

  logic         clk_core = 1'b0;
  logic         clk_axi = 1'b0;
  logic         clk_sys = 1'b0;
  logic         reset_core_n = 1'b0;
  logic         reset_axi_n = 1'b0;
  logic         reset_sys_n = 1'b0;

  logic [15:0]  over_limit;
  logic [15:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [15:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;
  logic         irq;
  logic [63:0]  sys_count = '0;
  logic [63:0]  sys_count_gray = '0;
  logic [15:0]  scan_out;

  bit           checking = 1'b0;
  int           checked_cycles = 0;
  int           unknown_count = 0;
  int           error_count = 0;
  int           unknown_cycles [string];

  bwm dut (
    .clk_core_i      (clk_core),
    .clk_axi_i       (clk_axi),
    .clk_sys_i       (clk_sys),
    .reset_core_n_i  (reset_core_n),
    .reset_axi_n_i   (reset_axi_n),
    .reset_sys_n_i   (reset_sys_n),
    .tap_valid_i     ('0),
    .tap_write_i     ('0),
    .tap_addr_i      ('0),
    .tap_id_i        ('0),
    .tap_qos_i       ('0),
    .tap_bytes_i     ('0),
    .over_limit_o    (over_limit),
    .s_axi_awaddr_i  (awaddr),
    .s_axi_awvalid_i (awvalid),
    .s_axi_awready_o (awready),
    .s_axi_wdata_i   (wdata),
    .s_axi_wstrb_i   (wstrb),
    .s_axi_wvalid_i  (wvalid),
    .s_axi_wready_o  (wready),
    .s_axi_bresp_o   (bresp),
    .s_axi_bvalid_o  (bvalid),
    .s_axi_bready_i  (bready),
    .s_axi_araddr_i  (araddr),
    .s_axi_arvalid_i (arvalid),
    .s_axi_arready_o (arready),
    .s_axi_rdata_o   (rdata),
    .s_axi_rresp_o   (rresp),
    .s_axi_rvalid_o  (rvalid),
    .s_axi_rready_i  (rready),
    .irq_o           (irq),
    .sys_count_gray_i(sys_count_gray),
    .scan_en_i       (1'b0),
    .scan_in_i       ('0),
    .scan_out_o      (scan_out)
  );

  // Raise the AXI clock with every second core edge
  initial begin : proc_clk_core
    forever begin
      #(c_CORE_HALF);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(c_CORE_HALF);
      clk_core = 1'b0;
    end
  end

  // Count in Gray code on the system clock, out of phase with the core
  initial begin : proc_clk_sys
    #(c_SYS_PHASE);
    forever begin
      clk_sys = 1'b1;
      sys_count = sys_count + 64'd1;
      #(c_DRIVE);
      sys_count_gray = sys_count ^ (sys_count >> 1);
      #(c_SYS_HALF - c_DRIVE);
      clk_sys = 1'b0;
      #(c_SYS_HALF);
    end
  end

  // Flag every unknown control output in the middle of each core cycle
  task automatic flag(string name, bit unknown);
    if (unknown) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        $display("xcheck: ERROR %s is unknown at %0.3f ns", name, $realtime);
      end
      unknown_cycles[name]++;
      unknown_count++;
    end
  endtask

  always @(negedge clk_core) begin : proc_check
    if (checking) begin
      checked_cycles++;
      flag("over_limit_o", $isunknown(over_limit));
      flag("s_axi_awready_o", $isunknown(awready));
      flag("s_axi_wready_o", $isunknown(wready));
      flag("s_axi_bvalid_o", $isunknown(bvalid));
      flag("s_axi_bresp_o", $isunknown(bresp));
      flag("s_axi_arready_o", $isunknown(arready));
      flag("s_axi_rvalid_o", $isunknown(rvalid));
      flag("s_axi_rresp_o", $isunknown(rresp));
      flag("irq_o", $isunknown(irq));
      flag("scan_out_o", $isunknown(scan_out));
      if (rvalid === 1'b1) begin
        flag("s_axi_rdata_o", $isunknown(rdata));
      end
    end
  end

  // Write one register and wait for its response
  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    int cycles;

    @(posedge clk_axi);
    #(c_DRIVE);
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_axi);
      cycles++;
    end while (!(awready === 1'b1 && wready === 1'b1) && cycles < c_TIMEOUT_CYCLES);
    #(c_DRIVE);
    awvalid = 1'b0;
    wvalid = 1'b0;
    do begin
      @(posedge clk_axi);
      cycles++;
    end while (bvalid !== 1'b1 && cycles < c_TIMEOUT_CYCLES);
    #(c_DRIVE);
    bready = 1'b0;
    if (cycles >= c_TIMEOUT_CYCLES) begin
      $display("xcheck: ERROR write of 0x%04h got no response in %0d cycles", address, cycles);
      error_count++;
    end else begin
      $display("xcheck: wrote 0x%08h to 0x%04h, response %0d after %0d AXI cycles", data, address, bresp, cycles);
    end
  endtask

  // Read one register
  task automatic axi_read(logic [15:0] address);
    int cycles;

    @(posedge clk_axi);
    #(c_DRIVE);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_axi);
      cycles++;
    end while (arready !== 1'b1 && cycles < c_TIMEOUT_CYCLES);
    #(c_DRIVE);
    arvalid = 1'b0;
    do begin
      @(posedge clk_axi);
      cycles++;
    end while (rvalid !== 1'b1 && cycles < c_TIMEOUT_CYCLES);
    if (cycles >= c_TIMEOUT_CYCLES) begin
      $display("xcheck: ERROR read of 0x%04h got no response in %0d cycles", address, cycles);
      error_count++;
    end else begin
      $display("xcheck: read 0x%08h from 0x%04h, response %0d after %0d AXI cycles", rdata, address, rresp, cycles);
    end
    #(c_DRIVE);
    rready = 1'b0;
  endtask

  // Reset every domain for its minimum time, then idle, write and read
  initial begin : proc_main
    $display("xcheck: all resets low from the start, registers unknown");
    fork
      begin
        repeat (c_CORE_RESET_CYCLES) @(posedge clk_core);
        #(c_DRIVE);
        reset_core_n = 1'b1;
        $display("xcheck: reset_core_n_i released after %0d core cycles at %0.3f ns", c_CORE_RESET_CYCLES, $realtime);
      end
      begin
        repeat (c_AXI_RESET_CYCLES) @(posedge clk_axi);
        #(c_DRIVE);
        reset_axi_n = 1'b1;
        $display("xcheck: reset_axi_n_i released after %0d AXI cycles at %0.3f ns", c_AXI_RESET_CYCLES, $realtime);
      end
      begin
        repeat (c_SYS_RESET_CYCLES) @(posedge clk_sys);
        #(c_DRIVE);
        reset_sys_n = 1'b1;
        $display("xcheck: reset_sys_n_i released after %0d system cycles at %0.3f ns", c_SYS_RESET_CYCLES, $realtime);
      end
    join_none

    // Check from the release of the core and AXI resets on
    wait (reset_core_n && reset_axi_n);
    checking = 1'b1;
    $display("xcheck: checking control outputs from %0.3f ns", $realtime);
    repeat (c_IDLE_CYCLES) @(posedge clk_core);
    $display("xcheck: %0d idle core cycles checked, %0d unknown samples", checked_cycles, unknown_count);

    axi_write(16'h0004, 32'd100);
    axi_read(16'h0004);
    repeat (c_AFTER_CYCLES) @(posedge clk_core);
    $display("xcheck: %0d core cycles checked in all, %0d unknown samples", checked_cycles, unknown_count);

    foreach (unknown_cycles[name]) begin
      $display("xcheck: %s unknown in %0d of %0d cycles", name, unknown_cycles[name], checked_cycles);
    end
    if (unknown_count == 0 && error_count == 0 && checked_cycles > 0) begin
      $display("xcheck: PASS, no unknown control output in %0d core cycles after reset", checked_cycles);
    end else begin
      $display("xcheck: FAIL, %0d unknown outputs and %0d transfer errors in %0d core cycles",
               unknown_cycles.num(), error_count, checked_cycles);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  // Stop a hung run
  initial begin : proc_watchdog
    #(20_000);
    $display("xcheck: FAIL, no end after %0d ns", 20_000);
    $error("watchdog");
    $finish;
  end

endmodule
