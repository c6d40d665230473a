// ============================================================================
// collect_end.sv : last collect entry never open
// ============================================================================

// ============================================================================
// Run former checks
// ============================================================================

module collect_end_check #(
  parameter int RUN_LENGTH   = 19,
  parameter int LENGTH_WIDTH = 5,
  parameter int CFG_MAX      = RUN_LENGTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [5:0]              cfg_run_length,
  input  logic [RUN_LENGTH-1:0]   collect_valid,
  input  logic [LENGTH_WIDTH-1:0] collect_count,
  input  logic [LENGTH_WIDTH-1:0] collect_limit,
  input  logic                    collect_closed,
  input  logic [RUN_LENGTH-1:0]   occupied,
  input  logic [RUN_LENGTH-1:0]   at_end
);

  logic                  reset_seen;
  logic [RUN_LENGTH-1:0] valid_expected;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  // Environment
  always_ff @(posedge clk) begin
    assume (reset_seen || !rst_n);
  end

  always_comb begin
    assume (!scan_en);
    if (reset_seen) begin
      assume (cfg_run_length >= 6'd1 && cfg_run_length <= 6'(CFG_MAX));
    end
  end

  // Filled entries from the count
  always_comb begin
    for (int i = 0; i < RUN_LENGTH; i++) begin
      valid_expected[i] = LENGTH_WIDTH'(i) < collect_count;
    end
  end

  // Property and its strengthening
  always_comb begin
    if (reset_seen) begin
      last_entry_closed : assert (!occupied[RUN_LENGTH-1]);
      mutant_term_equal : assert (at_end[RUN_LENGTH-1] == occupied[RUN_LENGTH-2]);

      count_in_range    : assert (collect_count <= LENGTH_WIDTH'(RUN_LENGTH));
      valid_from_count  : assert (collect_valid == valid_expected);
      limit_in_range    : assert (!collect_valid[0]
                                  || (collect_limit >= LENGTH_WIDTH'(1)
                                      && collect_limit <= LENGTH_WIDTH'(CFG_MAX)));
      count_below_limit : assert (!collect_valid[0] || collect_closed
                                  || collect_count < collect_limit);
    end
  end

  // Reachability
  always_comb begin
    if (reset_seen) begin
      entry_before_last_open : cover (occupied[RUN_LENGTH-2]);
      full_run_closed        : cover (collect_valid[RUN_LENGTH-1] && collect_closed);
    end
  end

endmodule

// ============================================================================
// Configuration crossing checks
// ============================================================================

module collect_end_config_check #(
  parameter int RUN_LENGTH = 19
) (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic [5:0] cfg_run_length
);

  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    assume (reset_seen || !core_rst_n);
  end

  always_comb begin
    if (reset_seen) begin
      cfg_run_length_range : assert (cfg_run_length >= 6'd1
                                     && cfg_run_length <= 6'(RUN_LENGTH));
    end
  end

  always_comb begin
    if (reset_seen) begin
      shortest_run_taken : cover (cfg_run_length == 6'd1);
    end
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

`ifndef COLLECT_END_CFG_EXTRA
`define COLLECT_END_CFG_EXTRA 0
`endif

bind nf_run_former collect_end_check #(
  .RUN_LENGTH   (RUN_LENGTH),
  .LENGTH_WIDTH (LENGTH_WIDTH),
  .CFG_MAX      (RUN_LENGTH + `COLLECT_END_CFG_EXTRA)
) u_collect_end_check (.*);

bind nf_config_crossing collect_end_config_check #(
  .RUN_LENGTH (RUN_LENGTH)
) u_collect_end_config_check (.*);
