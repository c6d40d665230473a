// ============================================================================
// nf_match_ram.sv : match queue register file wrapper, 128 x 64
// ============================================================================
module nf_match_ram (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .wen_in    (write),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
