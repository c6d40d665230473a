// ============================================================================
// nf_pairing.sv : pairing control, line staging order, pair ray part
// ============================================================================
module nf_pairing #(
  parameter int STAGES = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      sorter_busy,
  input  logic                      issue_valid,
  input  logic                      requests_empty,
  output logic                      forget,
  input  logic                      queue_nonempty,
  output logic                      queue_read,
  input  logic [63:0]               queue_ray,
  input  logic                      queue_new_line,
  input  logic                      line_valid,
  output logic                      ram_write,
  output logic                      ram_read,
  output logic [5:0]                ram_address,
  output logic [STAGES-1:0]         stage_load,
  output logic                      stage_from_capture,
  output logic [$clog2(STAGES)-1:0] pair_select,
  output logic                      pair_armed,
  output logic                      pair_armed_empty,
  input  logic                      pair_ready,
  output logic                      pair_valid,
  output logic [63:0]               pair_ray,
  output logic                      pair_event,
  output logic                      slot_free
);

  localparam int PREFETCH_DEPTH = 3;
  localparam int EMPTY_CYCLES   = 4;
  localparam int STAGE_BITS     = $clog2(STAGES);

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  function automatic logic [STAGE_BITS-1:0] next_staging(input logic [STAGE_BITS-1:0] entry);
    return (entry == STAGE_BITS'(STAGES - 1)) ? '0 : entry + 1'b1;
  endfunction

  function automatic logic [STAGES-1:0] rotate(input logic [STAGES-1:0] entries);
    return {entries[STAGES-2:0], entries[STAGES-1]};
  endfunction

  logic [64:0]               prefetch_0;
  logic [64:0]               prefetch_1;
  logic [64:0]               prefetch_2;
  logic [64:0]               prefetch_at_head;
  logic                      new_line_after_head;
  logic [PREFETCH_DEPTH-1:0] prefetch_load;
  logic [PREFETCH_DEPTH-1:0] prefetch_clk;
  logic [1:0]                prefetch_head;
  logic [1:0]                prefetch_tail;
  logic [1:0]                prefetch_count;
  logic                      read_pending;

  logic [63:0] candidate_ray;
  logic        candidate_new_line;
  logic        candidate_valid;
  logic        pair_open;
  logic        pop;
  logic        consume;
  logic        pair_valid_next;
  logic        pair_clk;

  logic        filled_hold;
  logic        filled_pop;
  logic        new_line_hold;
  logic        new_line_pop;
  logic        staged_hold;
  logic        staged_other;
  logic        staged_pop;
  logic        candidate_hold;
  logic        candidate_pop;
  logic        armed_hold;
  logic        armed_pop;
  logic        armed_next;

  logic [6:0]            arrive_index;
  logic [6:0]            next_stage;
  logic [6:0]            next_stage_base;
  logic                  stage_advance;
  logic [STAGE_BITS-1:0] stage_head;
  logic [STAGE_BITS-1:0] stage_after_head;
  logic [STAGES-1:0]     stage_tail;
  logic [STAGES-1:0]     stage_busy;
  logic [STAGES-1:0]     stage_claim;
  logic [STAGES-1:0]     stage_present;
  logic [STAGES-1:0]     stage_filled;
  logic [STAGES-1:0]     stage_taken;
  logic [STAGES-1:0]     stage_bypass;
  logic [STAGES-1:0]     read_target;
  logic                  room;
  logic                  waiting;
  logic                  bypass;
  logic                  fetch;
  logic                  reserve;

  logic        current_valid;
  logic        holding;
  logic [2:0]  quiet_cycles;

  // ==========================================================================
  // Match queue prefetch
  // ==========================================================================

  // Reads are decided without pair_ready, so three entries keep one ray a
  // cycle flowing across the read latency and the read data register
  assign queue_read = queue_nonempty & ((3'(prefetch_count) + 3'(read_pending)) < 3'(PREFETCH_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= queue_read;
    end
  end

  assign prefetch_load = {3{read_pending}} & (3'b001 << prefetch_tail);

  nf_clock_gate u_prefetch_gate_0 (
    .clk       (clk),
    .enable    (prefetch_load[0]),
    .scan_en   (scan_en),
    .gated_clk (prefetch_clk[0])
  );

  nf_clock_gate u_prefetch_gate_1 (
    .clk       (clk),
    .enable    (prefetch_load[1]),
    .scan_en   (scan_en),
    .gated_clk (prefetch_clk[1])
  );

  nf_clock_gate u_prefetch_gate_2 (
    .clk       (clk),
    .enable    (prefetch_load[2]),
    .scan_en   (scan_en),
    .gated_clk (prefetch_clk[2])
  );

  always_ff @(posedge prefetch_clk[0]) begin
    prefetch_0 <= {queue_new_line, queue_ray};
  end

  always_ff @(posedge prefetch_clk[1]) begin
    prefetch_1 <= {queue_new_line, queue_ray};
  end

  always_ff @(posedge prefetch_clk[2]) begin
    prefetch_2 <= {queue_new_line, queue_ray};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_tail <= '0;
    end else if (read_pending) begin
      prefetch_tail <= next_entry(prefetch_tail);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_head <= '0;
    end else if (pop) begin
      prefetch_head <= next_entry(prefetch_head);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= '0;
    end else if (read_pending && !pop) begin
      prefetch_count <= prefetch_count + 2'd1;
    end else if (!read_pending && pop) begin
      prefetch_count <= prefetch_count - 2'd1;
    end
  end

  // ==========================================================================
  // Candidate and pair handshake
  // ==========================================================================

  always_comb begin
    case (prefetch_head)
      2'd1:    prefetch_at_head = prefetch_1;
      2'd2:    prefetch_at_head = prefetch_2;
      default: prefetch_at_head = prefetch_0;
    endcase
  end

  always_comb begin
    case (prefetch_head)
      2'd1:    new_line_after_head = prefetch_2[64];
      2'd2:    new_line_after_head = prefetch_0[64];
      default: new_line_after_head = prefetch_1[64];
    endcase
  end

  assign candidate_ray      = prefetch_at_head[63:0];
  assign candidate_new_line = prefetch_at_head[64];

  // candidate_valid and pair_armed are registered copies of the candidate's
  // state, so pair_ready only selects between two precomputed next values
  assign pair_open = pair_ready | !pair_valid;
  assign pop       = pair_open & candidate_valid;
  assign consume   = pair_ready ? pair_armed : pair_armed_empty;

  // Next candidate if the pair register holds, and if it takes the candidate
  assign filled_hold      = (prefetch_count != 2'd0) | read_pending;
  assign filled_pop       = (prefetch_count > 2'd1) | read_pending;
  assign new_line_hold    = (prefetch_count != 2'd0) ? candidate_new_line : queue_new_line;
  assign new_line_pop     = (prefetch_count > 2'd1) ? new_line_after_head : queue_new_line;
  assign stage_after_head = next_staging(stage_head);
  assign stage_filled     = stage_present | stage_load;
  assign staged_hold      = |(stage_filled & (STAGES'(1) << stage_head));
  assign staged_other     = |(stage_filled & (STAGES'(1) << stage_after_head));
  assign staged_pop       = candidate_new_line ? staged_other : staged_hold;

  assign candidate_hold = filled_hold & (!new_line_hold | staged_hold);
  assign candidate_pop  = filled_pop & (!new_line_pop | staged_pop);
  assign armed_hold     = filled_hold & new_line_hold & staged_hold;
  assign armed_pop      = filled_pop & new_line_pop & staged_pop;
  assign armed_next     = pop ? armed_pop : armed_hold;

  assign pair_valid_next = candidate_valid | (pair_valid & !pair_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid  <= 1'b0;
      pair_armed       <= 1'b0;
      pair_armed_empty <= 1'b0;
      pair_valid       <= 1'b0;
    end else begin
      candidate_valid  <= pop ? candidate_pop : candidate_hold;
      pair_armed       <= armed_next;
      pair_armed_empty <= armed_next & !pair_valid_next;
      pair_valid       <= pair_valid_next;
    end
  end

  // ==========================================================================
  // Pair register, ray part
  // ==========================================================================

  nf_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_ray <= candidate_ray;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_event <= 1'b0;
    end else begin
      pair_event <= pair_valid & pair_ready;
    end
  end

  // ==========================================================================
  // Line staging order
  // ==========================================================================

  // An arriving line that is next in order goes from the capture register
  // straight to staging, and any other is read from the line buffer in a
  // cycle without a write. No line bypasses during a read, so that only one
  // staging register loads in a cycle. The pairing unit never waits for such
  // a line, because the line being read comes before it. A staging register
  // freed by the pair register counts from the next cycle, which keeps
  // pair_ready off the reservation.
  assign room    = !(&stage_busy);
  assign waiting = next_stage != arrive_index;
  assign bypass  = line_valid & !waiting & room & !ram_read;
  assign fetch   = !line_valid & waiting & room;
  assign reserve = bypass | fetch;

  // Line n takes slot n mod 64. Line numbers carry a seventh bit, so that 64
  // waiting lines differ from none.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_index <= '0;
    end else if (line_valid) begin
      arrive_index <= arrive_index + 7'd1;
    end
  end

  // The reservation is added in the next cycle, because it depends on
  // line_valid, which arrives too late for a carry chain
  assign next_stage = next_stage_base + 7'(stage_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_stage_base <= '0;
      stage_advance   <= 1'b0;
    end else begin
      next_stage_base <= next_stage;
      stage_advance   <= reserve;
    end
  end

  // The tail is one-hot, so that a reservation, which follows pair_ready,
  // only rotates it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_tail <= STAGES'(1);
    end else if (reserve) begin
      stage_tail <= rotate(stage_tail);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_head <= '0;
    end else if (consume) begin
      stage_head <= stage_after_head;
    end
  end

  // A staging register is busy from its reservation until the pair register
  // takes its line
  assign stage_taken  = {STAGES{consume}} & (STAGES'(1) << stage_head);
  assign stage_bypass = {STAGES{bypass}} & stage_tail;
  assign stage_claim  = {STAGES{reserve}} & stage_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_busy <= '0;
    end else begin
      stage_busy <= (stage_busy & ~stage_taken) | stage_claim;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_present <= '0;
    end else begin
      stage_present <= (stage_present & ~stage_taken) | stage_load;
    end
  end

  assign pair_select = stage_head;

  // ==========================================================================
  // Lane controls
  // ==========================================================================

  // Every lane control is a flop here, decided one cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_write          <= 1'b0;
      ram_read           <= 1'b0;
      ram_address        <= '0;
      read_target        <= '0;
      stage_load         <= '0;
      stage_from_capture <= '0;
    end else begin
      ram_write          <= line_valid;
      ram_read           <= fetch;
      ram_address        <= line_valid ? arrive_index[5:0] : next_stage[5:0];
      read_target        <= stage_tail;
      stage_load         <= stage_bypass | ({STAGES{ram_read}} & read_target);
      stage_from_capture <= bypass;
    end
  end

  // ==========================================================================
  // Current line and slot release
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (consume) begin
      current_valid <= 1'b1;
    end else if (forget) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= (consume | forget) & current_valid;
    end
  end

  // ==========================================================================
  // Empty rule
  // ==========================================================================

  assign holding = sorter_busy | issue_valid | !requests_empty | queue_nonempty | read_pending | (prefetch_count != 2'd0) | pair_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (holding) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 3'(EMPTY_CYCLES)) begin
      quiet_cycles <= quiet_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forget <= 1'b0;
    end else begin
      forget <= !holding & (quiet_cycles == 3'(EMPTY_CYCLES - 1));
    end
  end

endmodule
