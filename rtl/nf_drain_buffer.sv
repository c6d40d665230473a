// ============================================================================
// nf_drain_buffer.sv : sorted run written into its bank
// ============================================================================
module nf_drain_buffer #(
  parameter int RUN_LENGTH   = 32,
  parameter int TAG_WIDTH    = 2,
  parameter int LENGTH_WIDTH = $clog2(RUN_LENGTH + 1)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             load,
  input  logic [RUN_LENGTH-1:0][63:0]      load_rays,
  input  logic [LENGTH_WIDTH-1:0]          load_length,
  input  logic [2:0]                       load_bank,
  input  logic [TAG_WIDTH-1:0]             load_tag,

  input  logic [7:0]                       bank_read,
  output logic                             valid,
  output logic [2:0]                       bank,
  output logic [TAG_WIDTH-1:0]             tag,
  output logic [63:0]                      ray
);

  logic                            rays_clk;
  logic [RUN_LENGTH-1:0][63:0]     rays;
  logic [RUN_LENGTH-1:0]           position;
  logic [LENGTH_WIDTH-1:0]         left;
  logic                            written;
  logic [RUN_LENGTH-1:0][63:0]     rays_selected;

  // ==========================================================================
  // Run store
  // ==========================================================================

  nf_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (rays_clk)
  );

  always_ff @(posedge rays_clk) begin
    rays <= load_rays;
  end

  // ==========================================================================
  // Write sequence
  // ==========================================================================

  // The bank takes the ray in every cycle in which the merge does not read it
  assign written = valid & !bank_read[bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= 1'b0;
      bank     <= '0;
      tag      <= '0;
      position <= '0;
      left     <= '0;
    end else if (load) begin
      valid    <= 1'b1;
      bank     <= load_bank;
      tag      <= load_tag;
      position <= RUN_LENGTH'(1);
      left     <= load_length;
    end else if (written) begin
      valid    <= left != LENGTH_WIDTH'(1);
      position <= position << 1;
      left     <= left - 1'b1;
    end
  end

  for (genvar i = 0; i < RUN_LENGTH; i++) begin : g_select
    assign rays_selected[i] = position[i] ? rays[i] : '0;
  end

  always_comb begin
    ray = '0;
    for (int i = 0; i < RUN_LENGTH; i++) begin
      ray = ray | rays_selected[i];
    end
  end

endmodule
