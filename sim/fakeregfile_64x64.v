// Register file model, 64 words of 64 bits

module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        wclk
);

  reg [63:0] memory [0:63];

  // Read the old word when the same edge writes it
  always @(posedge rclk) begin : proc_read
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  always @(posedge wclk) begin : proc_write
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
