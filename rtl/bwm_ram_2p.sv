// Bank memory, 64 words of 64 bits

module bwm_ram_2p (
  input  logic        clk_i,
  input  logic        read_enable_i,
  input  logic [5:0]  read_address_i,
  output logic [63:0] read_data_o,
  input  logic        write_enable_i,
  input  logic [5:0]  write_address_i,
  input  logic [63:0] write_data_i
);

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data_o),
    .raddr_in  (read_address_i),
    .ren_in    (read_enable_i),
    .rclk      (clk_i),
    .waddr_in  (write_address_i),
    .wdata_in  (write_data_i),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable_i),
    .wclk      (clk_i)
  );

endmodule
