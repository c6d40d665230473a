// ============================================================================
// nf_prefetch_fifo.sv : bank read data queue ahead of a head
// ============================================================================
module nf_prefetch_fifo #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reserve,
  input  logic        write,
  input  logic [64:0] write_data,
  input  logic        take,

  output logic        room,
  output logic        nonempty,
  output logic [64:0] read_data,
  output logic        busy
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]        write_slot;
  logic [DEPTH-1:0]        read_slot;
  logic [COUNT_WIDTH-1:0]  filled;
  logic [COUNT_WIDTH-1:0]  filled_kept;
  logic [COUNT_WIDTH-1:0]  filled_taken;
  logic [COUNT_WIDTH-1:0]  used;
  logic [COUNT_WIDTH-1:0]  used_kept;
  logic [COUNT_WIDTH-1:0]  used_taken;
  logic [DEPTH-1:0][64:0]  entry;
  logic [DEPTH-1:0]        entry_clk;
  logic [DEPTH-1:0][64:0]  entry_selected;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Read data is captured in the cycle it leaves the SRAM, because the macro
  // does not hold it into the next cycle.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    nf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & write_slot[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    logic [64:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= write_data;
    end

    assign entry[k] = stored;

    assign entry_selected[k] = read_slot[k] ? entry[k] : '0;
  end

  // Output select
  always_comb begin
    read_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      read_data = read_data | entry_selected[k];
    end
  end

  // ==========================================================================
  // Pointers and counts
  // ==========================================================================

  // used also counts reads still in flight from the SRAM. take comes late
  // from the merge loop, so both outcomes are formed ahead of it, and room
  // leaves take out. Room then lags a take by one cycle, which a depth of
  // the read latency plus two covers at one take per cycle.
  assign filled_kept  = filled + COUNT_WIDTH'(write);
  assign filled_taken = filled_kept - 1'b1;
  assign used_kept    = used + COUNT_WIDTH'(reserve);
  assign used_taken   = used_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot  <= DEPTH'(1);
      filled     <= '0;
      used       <= '0;
      nonempty   <= 1'b0;
      room       <= 1'b0;
    end else begin
      if (write) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (take) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      filled   <= take ? filled_taken : filled_kept;
      used     <= take ? used_taken : used_kept;
      nonempty <= take ? filled_taken != '0 : filled_kept != '0;
      room     <= used_kept < COUNT_WIDTH'(DEPTH);
    end
  end

  assign busy = used != '0;

endmodule
