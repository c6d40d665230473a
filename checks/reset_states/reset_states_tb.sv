// ============================================================================
// reset_states_tb.sv : control outputs known from reset on, from X
// ============================================================================
`timescale 1ns/1ps

module reset_states_tb;

  localparam real CLK_PERIOD_NS      = 1.111;
  localparam real RING_PERIOD_NS     = 10.0;
  localparam int  RESET_CYCLES       = 8;
  localparam int  FIRST_CHECKED_EDGE = 3;
  localparam int  CYCLES_AFTER       = 200;
  localparam int  LAST_CHECKED_EDGE  = RESET_CYCLES + CYCLES_AFTER;
  localparam int  REPORTED_ERRORS    = 8;
  localparam int  RING_FIRST_CYCLES  = 4;

  // ==========================================================================
  // Design in the functional mode
  // ==========================================================================
  // Every state starts unknown. The handshake inputs are held low and all
  // data inputs are unknown.

  logic           clk = 1'b0;
  logic           ring_clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           ring_rst_n = 1'b0;
  logic           ray_ready;
  logic           req_valid;
  logic [23:0]    req_addr;
  logic           line_credit;
  logic           pair_valid;
  logic [1087:0]  pair_data;
  logic           ring_out_valid;
  logic [7:0]     ring_out_data;
  logic [23:0]    scan_out;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  node_fetcher dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ray_valid      (1'b0),
    .ray_data       ('x),
    .ray_ready      (ray_ready),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_ready      (1'b0),
    .line_valid     (1'b0),
    .line_data      ('x),
    .line_credit    (line_credit),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_ready     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each pin is low from time 0 for 8 rising edges of its clock and rises
  // after the falling edge that follows. The core reset also waits for 4
  // edges of the ring clock, as the power-up order of the specification
  // asks, because the core would otherwise load an unreset configuration.

  int clk_edges  = 0;
  int ring_edges = 0;

  always @(negedge clk) begin
    if (clk_edges >= RESET_CYCLES && ring_edges >= RING_FIRST_CYCLES) begin
      rst_n = 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges == RESET_CYCLES) begin
      ring_rst_n = 1'b1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Outputs are sampled at each rising edge of their clock, before the edge
  // takes effect, from the third edge after the pin fell. The scan outputs
  // are left out, because they follow data registers that have no reset and
  // carry nothing in the functional mode. The edge count
  // rises here, so that the sample and its count agree.

  int errors  = 0;
  int samples = 0;
  int unknown_samples [string];
  int first_unknown   [string];
  int last_unknown    [string];

  function automatic void check(string name, logic value, int edge_number);
    samples++;
    if ($isunknown(value)) begin
      errors++;
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name]   = edge_number;
      end
      unknown_samples[name]++;
      last_unknown[name] = edge_number;
      if (errors <= REPORTED_ERRORS) begin
        $display("%0.3f ns, edge %0d: %s is %b", $realtime, edge_number, name, value);
      end
    end
  endfunction

  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges >= FIRST_CHECKED_EDGE && clk_edges <= LAST_CHECKED_EDGE) begin
      check("ray_ready", ray_ready, clk_edges);
      check("req_valid", req_valid, clk_edges);
      check("line_credit", line_credit, clk_edges);
      check("pair_valid", pair_valid, clk_edges);
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges >= FIRST_CHECKED_EDGE && ring_edges <= LAST_CHECKED_EDGE) begin
      check("ring_out_valid", ring_out_valid, ring_edges);
    end
  end

  initial begin
    wait (ring_edges > LAST_CHECKED_EDGE && clk_edges > LAST_CHECKED_EDGE);
    if (errors == 0) begin
      $display("RESET PASS: %0d samples known from edge %0d to edge %0d of each clock",
               samples, FIRST_CHECKED_EDGE, LAST_CHECKED_EDGE);
    end else begin
      foreach (unknown_samples[name]) begin
        $display("%-15s unknown at %4d edges, from edge %0d to edge %0d",
                 name, unknown_samples[name], first_unknown[name], last_unknown[name]);
      end
      $error("RESET FAIL: %0d of %0d samples unknown", errors, samples);
    end
    $finish;
  end

  initial begin
    #(RING_PERIOD_NS * (LAST_CHECKED_EDGE + 20));
    $fatal(1, "RESET FAIL: watchdog");
  end

endmodule
