// ============================================================================
// nf_credit.sv : line slot credits granted to the L1
// ============================================================================
module nf_credit #(
  parameter int CREDIT_CAP = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic line_valid,
  input  logic slot_free,
  output logic line_credit
);

  localparam int SLOTS        = 64;
  localparam int UNUSED_WIDTH = $clog2(CREDIT_CAP + 1);

  logic [1:0]              start_count;
  logic                    started;
  logic                    grant;
  logic [UNUSED_WIDTH-1:0] unused;
  logic [6:0]              taken;

  // ==========================================================================
  // Start after reset
  // ==========================================================================

  // The first grant is decided in the fourth cycle out of reset, so the first
  // pulse leaves in the fifth
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (!started) begin
      start_count <= start_count + 2'd1;
    end
  end

  assign started = &start_count;

  // ==========================================================================
  // Grant
  // ==========================================================================

  // A credit counts as unused from its decision, a cycle before its pulse
  assign grant = started & (unused < UNUSED_WIDTH'(CREDIT_CAP)) & (taken < 7'(SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_credit <= 1'b0;
    end else begin
      line_credit <= grant;
    end
  end

  // ==========================================================================
  // Unused credits and taken slots
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unused <= '0;
    end else if (grant && !line_valid) begin
      unused <= unused + 1'b1;
    end else if (!grant && line_valid) begin
      unused <= unused - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else if (grant && !slot_free) begin
      taken <= taken + 7'd1;
    end else if (!grant && slot_free) begin
      taken <= taken - 7'd1;
    end
  end

endmodule
