// ============================================================================
// nf_line_lane.sv : one line quarter, capture to pair register
// ============================================================================
module nf_line_lane #(
  parameter int STAGES = 6
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      line_valid,
  input  logic [255:0]              line_quarter,
  input  logic                      ram_write,
  input  logic                      ram_read,
  input  logic [5:0]                ram_address,
  input  logic [STAGES-1:0]         stage_load,
  input  logic                      stage_from_capture,
  input  logic [$clog2(STAGES)-1:0] pair_select,
  input  logic                      pair_ready,
  input  logic                      pair_armed,
  input  logic                      pair_armed_empty,
  output logic [255:0]              pair_quarter
);

  logic              capture_clk;
  logic [255:0]      capture;
  logic [255:0]      read_data;
  logic [255:0]      stage_lines [STAGES];
  logic [255:0]      stage_input;
  logic [255:0]      stage_selected;
  logic              pair_load;
  logic              pair_clk;

  // ==========================================================================
  // Capture register
  // ==========================================================================

  nf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (line_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= line_quarter;
  end

  // ==========================================================================
  // Line buffer quarter
  // ==========================================================================

  nf_line_ram u_ram (
    .clk        (clk),
    .read       (ram_read),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (capture),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Staging registers
  // ==========================================================================

  // A staging register loads only from the capture register or in the cycle
  // after a read, because the macro's output is unknown in any other cycle.
  // At most one staging register loads in a cycle, so they share one input.
  assign stage_input = stage_from_capture ? capture : read_data;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic         stage_clk;
    logic [255:0] stage;

    nf_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_load[k]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage <= stage_input;
    end

    assign stage_lines[k] = stage;
  end

  // ==========================================================================
  // Pair register quarter
  // ==========================================================================

  // pair_ready arrives late, so it meets only one gate before the enable
  assign pair_load = (pair_ready & pair_armed) | pair_armed_empty;

  nf_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pair_load),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  assign stage_selected = stage_lines[pair_select];

  always_ff @(posedge pair_clk) begin
    pair_quarter <= stage_selected;
  end

endmodule
