// ============================================================================
// merge_tie_logic.sv : ECO A cells between the merge unit's taps
// ============================================================================
module merge_tie_logic (
  input  logic [27:0] equal,
  input  logic [7:0]  head_load,
  input  logic [7:0]  head_valid_n,
  input  logic [7:0]  mask_n,
  input  logic [2:0]  pointer_n,
  input  logic        reset,
  output logic [27:0] equal_first,
  output logic [2:0]  pointer_next
);

  logic [2:0]      pointer;
  logic [7:0]      pop;
  logic [7:0][7:0] same;
  logic [7:0]      tie_partner;
  logic            tie_win;
  logic [2:0]      pop_bank;

  assign pointer = ~pointer_n;
  assign pop     = head_load & ~head_valid_n;

  // Pair order from the pointer, equal nets in the order 0-1, 0-2 .. 6-7
  always_comb begin
    int pair;
    pair = 0;
    for (int i = 0; i < 7; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        equal_first[pair] = equal[pair] & !((pointer >= 3'(i)) && (pointer < 3'(j)));
        same[i][j] = equal[pair] & !mask_n[j];
        same[j][i] = equal[pair] & !mask_n[i];
        pair = pair + 1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      same[i][i] = 1'b0;
    end
  end

  // Tie win and the bank taken
  always_comb begin
    pop_bank = '0;
    for (int i = 0; i < 8; i++) begin
      tie_partner[i] = |same[i];
      if (pop[i]) begin
        pop_bank = pop_bank | 3'(i);
      end
    end
  end

  assign tie_win = |(pop & tie_partner);

  assign pointer_next = reset ? 3'd7 : (tie_win ? pop_bank : pointer);

endmodule
