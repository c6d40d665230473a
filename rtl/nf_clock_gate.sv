// ============================================================================
// nf_clock_gate.sv : integrated clock gate wrapper
// ============================================================================
module nf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Held open while scan_en is high so that every register shifts
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
