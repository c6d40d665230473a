// ============================================================================
// fakeregfile_64x64.sv : two-port line buffer register file model, 64 x 64
// ============================================================================
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:63];
  logic [63:0] read_data;

  // The two clocks come from separate gates on one core clock, so a read and
  // a write of the same edge share a time stamp but may run in either order.
  // Each port notes its word and time at once, and the port that runs second
  // flags the collision, so the read data is unknown in both orders.
  realtime     read_time      = -1.0;
  realtime     write_time     = -1.0;
  realtime     collision_time = -2.0;
  logic [5:0]  read_word;
  logic [5:0]  write_word;
  logic        write_first;

  // Masked write, bits with a mask of 1 are overwritten
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_word = waddr_in;
      if (read_time == $realtime && read_word == waddr_in) begin
        collision_time <= $realtime;
      end
    end
  end

  // Read data is only valid after a read cycle
  always @(posedge rclk) begin
    if (ren_in) begin
      read_data   <= mem[raddr_in];
      read_time    = $realtime;
      read_word    = raddr_in;
      write_first <= write_time == $realtime && write_word == raddr_in;
    end else begin
      read_data   <= 'x;
      write_first <= 1'b0;
    end
  end

  // Read and write of one word at one edge
  assign rdata_out = (write_first || collision_time == read_time) ? 'x : read_data;

endmodule
