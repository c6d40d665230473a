// ============================================================================
// nf_generation_queue.sv : closed generations awaiting the merge
// ============================================================================
module nf_generation_queue #(
  parameter int GENERATIONS   = 4,
  parameter int DRAIN_BUFFERS = 2,
  parameter int TAG_WIDTH     = 2,
  parameter int TOTAL_WIDTH   = 9
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic                                    push,
  input  logic [7:0]                              push_mask,
  input  logic [TOTAL_WIDTH-1:0]                  push_total,
  output logic [TAG_WIDTH-1:0]                    tag,
  output logic                                    full,

  input  logic [DRAIN_BUFFERS-1:0]                drain_valid,
  input  logic [DRAIN_BUFFERS-1:0][TAG_WIDTH-1:0] drain_tag,

  input  logic                                    pop,
  output logic                                    head_ready,
  output logic [7:0]                              head_mask,
  output logic [TOTAL_WIDTH-1:0]                  head_total,
  output logic                                    next_ready,
  output logic [7:0]                              next_mask,
  output logic [TOTAL_WIDTH-1:0]                  next_total
);

  logic [GENERATIONS-1:0][7:0]             entry_mask;
  logic [GENERATIONS-1:0][TOTAL_WIDTH-1:0] entry_total;
  logic [TAG_WIDTH-1:0]                    write_pointer;
  logic [TAG_WIDTH-1:0]                    read_pointer;
  logic [TAG_WIDTH-1:0]                    next_pointer;
  logic [TAG_WIDTH:0]                      count;
  logic                                    head_draining;
  logic                                    next_draining;

  // ==========================================================================
  // Entries
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (push) begin
      entry_mask[write_pointer]  <= push_mask;
      entry_total[write_pointer] <= push_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (TAG_WIDTH + 1)'(push) - (TAG_WIDTH + 1)'(pop);
    end
  end

  // The filling generation owns the slot at the write pointer, so a new
  // generation may only start while a slot is free.
  assign tag  = write_pointer;
  assign full = count == (TAG_WIDTH + 1)'(GENERATIONS);

  // ==========================================================================
  // Written generations
  // ==========================================================================

  // A closed generation is written when no drain buffer holds one of its runs
  assign next_pointer = read_pointer + 1'b1;

  always_comb begin
    head_draining = 1'b0;
    next_draining = 1'b0;
    for (int d = 0; d < DRAIN_BUFFERS; d++) begin
      head_draining = head_draining | (drain_valid[d] & (drain_tag[d] == read_pointer));
      next_draining = next_draining | (drain_valid[d] & (drain_tag[d] == next_pointer));
    end
  end

  assign head_ready = (count != '0) & !head_draining;
  assign head_mask  = entry_mask[read_pointer];
  assign head_total = entry_total[read_pointer];
  assign next_ready = (count > (TAG_WIDTH + 1)'(1)) & !next_draining;
  assign next_mask  = entry_mask[next_pointer];
  assign next_total = entry_total[next_pointer];

endmodule
