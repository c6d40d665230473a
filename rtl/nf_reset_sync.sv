// ============================================================================
// nf_reset_sync.sv : two-flop reset synchronizer with test bypass
// ============================================================================
module nf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic synced;

  // Assertion and release both pass through the two flops, so every register in
  // the domain sees a synchronous reset two cycles after the pin
  always_ff @(posedge clk) begin
    meta   <= rst_n_in;
    synced <= meta;
  end

  // Scan drives the domain's reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
