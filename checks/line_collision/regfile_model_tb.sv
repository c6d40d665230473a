// ============================================================================
// regfile_model_tb.sv : two-port register file model self-test
// ============================================================================
`timescale 1ns/1ps

module regfile_model_tb;

  localparam real CLK_PERIOD_NS = 1.0;

  localparam logic [63:0] DATA_A    = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] DATA_B    = 64'hFEDC_BA98_7654_3210;
  localparam logic [63:0] DATA_C    = 64'h5555_AAAA_3333_CCCC;
  localparam logic [63:0] DATA_D    = 64'h0F0F_1E1E_2D2D_3C3C;
  localparam logic [63:0] DATA_E    = 64'h7777_8888_9999_0000;
  localparam logic [63:0] UPPER     = 64'hFFFF_FFFF_0000_0000;
  localparam logic [63:0] ALL       = '1;
  localparam logic [63:0] MERGED    = (DATA_A & ~UPPER) | (DATA_C & UPPER);

  // ==========================================================================
  // Clocks and models
  // ==========================================================================
  // Three copies see the same inputs. One has the read and write clocks
  // gated by their enables, as in the line buffer. The other two take
  // ungated clocks, one port a delta cycle behind the other, so that both
  // orders of the two clock processes at one edge are exercised.
  logic        clk = 1'b0;
  logic        clk_late;
  logic        clk_delay;
  logic        ren    = 1'b0;
  logic        wen    = 1'b0;
  logic [5:0]  raddr  = '0;
  logic [5:0]  waddr  = '0;
  logic [63:0] wdata  = '0;
  logic [63:0] wmask  = '0;
  logic        gated_rclk;
  logic        gated_wclk;
  logic [63:0] rdata_gated;
  logic [63:0] rdata_read_first;
  logic [63:0] rdata_write_first;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  assign clk_delay = clk;
  assign clk_late  = clk_delay;

  ICGx1_ASAP7_75t_L u_read_gate  (.CLK(clk), .ENA(ren), .SE(1'b0), .GCLK(gated_rclk));
  ICGx1_ASAP7_75t_L u_write_gate (.CLK(clk), .ENA(wen), .SE(1'b0), .GCLK(gated_wclk));

  fakeregfile_64x64 u_gated (
    .rclk (gated_rclk), .wclk (gated_wclk), .ren_in (ren), .wen_in (wen),
    .raddr_in (raddr), .waddr_in (waddr), .wdata_in (wdata), .wmask_in (wmask),
    .rdata_out (rdata_gated)
  );

  fakeregfile_64x64 u_read_first (
    .rclk (clk), .wclk (clk_late), .ren_in (ren), .wen_in (wen),
    .raddr_in (raddr), .waddr_in (waddr), .wdata_in (wdata), .wmask_in (wmask),
    .rdata_out (rdata_read_first)
  );

  fakeregfile_64x64 u_write_first (
    .rclk (clk_late), .wclk (clk), .ren_in (ren), .wen_in (wen),
    .raddr_in (raddr), .waddr_in (waddr), .wdata_in (wdata), .wmask_in (wmask),
    .rdata_out (rdata_write_first)
  );

  // ==========================================================================
  // Steps and checks
  // ==========================================================================
  int checks = 0;
  int errors = 0;

  // One edge with the given inputs, checked a quarter period after it
  task automatic cycle(logic read, logic [5:0] read_word, logic write, logic [5:0] write_word,
                       logic [63:0] data, logic [63:0] mask);
    @(negedge clk);
    ren   = read;
    raddr = read_word;
    wen   = write;
    waddr = write_word;
    wdata = data;
    wmask = mask;
    @(posedge clk);
    #(CLK_PERIOD_NS / 4);
  endtask

  function automatic void check_value(string step, string name, logic [63:0] value, logic [63:0] expected);
    checks++;
    if (value !== expected) begin
      errors++;
      $display("ERROR %s: %s reads %h, expected %h", step, name, value, expected);
    end
  endfunction

  function automatic void check_unknown(string step, string name, logic [63:0] value);
`ifndef VERILATOR
    checks++;
    if (value !== 'x) begin
      errors++;
      $display("ERROR %s: %s reads %h, expected all x", step, name, value);
    end
`endif
  endfunction

  task automatic expect_data(string step, logic [63:0] expected);
    check_value(step, "gated", rdata_gated, expected);
    check_value(step, "read first", rdata_read_first, expected);
    check_value(step, "write first", rdata_write_first, expected);
  endtask

  task automatic expect_unknown(string step, bit gated_too);
    if (gated_too) begin
      check_unknown(step, "gated", rdata_gated);
    end
    check_unknown(step, "read first", rdata_read_first);
    check_unknown(step, "write first", rdata_write_first);
  endtask

  initial begin
    // Writes, no read
    cycle(1'b0, 6'd0, 1'b1, 6'd5, DATA_A, ALL);
    cycle(1'b0, 6'd0, 1'b1, 6'd9, DATA_B, ALL);
    expect_unknown("cycle without a read", 1'b0);

    // Plain reads
    cycle(1'b1, 6'd5, 1'b0, 6'd0, '0, '0);
    expect_data("read of word 5", DATA_A);
    cycle(1'b1, 6'd9, 1'b0, 6'd0, '0, '0);
    expect_data("read of word 9", DATA_B);

    // Masked write, upper half only
    cycle(1'b0, 6'd0, 1'b1, 6'd5, DATA_C, UPPER);
    expect_unknown("cycle without a read after a write", 1'b0);
    cycle(1'b1, 6'd5, 1'b0, 6'd0, '0, '0);
    expect_data("read after a masked write", MERGED);

    // Read and write of one word at one edge
    cycle(1'b1, 6'd9, 1'b1, 6'd9, DATA_D, ALL);
    expect_unknown("read and write of word 9 at one edge", 1'b1);
    cycle(1'b1, 6'd9, 1'b0, 6'd0, '0, '0);
    expect_data("read after the colliding write", DATA_D);

    // Read and write of different words at one edge
    cycle(1'b1, 6'd5, 1'b1, 6'd9, DATA_E, ALL);
    expect_data("read of word 5 while word 9 is written", MERGED);
    cycle(1'b1, 6'd9, 1'b0, 6'd0, '0, '0);
    expect_data("read of word 9 after it was written", DATA_E);

    // Read data held by the gated copy, lost on the ungated ones
    cycle(1'b0, 6'd9, 1'b0, 6'd0, '0, '0);
    expect_unknown("read enable low", 1'b0);
    check_value("read enable low", "gated", rdata_gated, DATA_E);

    // A colliding read stays unknown while later writes go to the same word
    cycle(1'b1, 6'd3, 1'b1, 6'd3, DATA_A, ALL);
    cycle(1'b0, 6'd0, 1'b1, 6'd3, DATA_B, ALL);
    check_unknown("colliding read held by the gated copy", "gated", rdata_gated);
    cycle(1'b1, 6'd3, 1'b0, 6'd0, '0, '0);
    expect_data("read of word 3 after two writes", DATA_B);

    if (errors == 0) begin
      $display("REGFILE PASS checks=%0d", checks);
    end else begin
      $error("REGFILE FAIL %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
