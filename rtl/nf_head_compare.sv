// ============================================================================
// nf_head_compare.sv : address compare of two bank heads
// ============================================================================
module nf_head_compare (
  input  logic [23:0] a_address,
  input  logic [23:0] b_address,
  output logic        less,
  output logic        equal
);

  assign less  = a_address < b_address;
  assign equal = a_address == b_address;

endmodule
