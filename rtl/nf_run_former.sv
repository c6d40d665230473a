// ============================================================================
// nf_run_former.sv : insertion sort into runs, drain to banks
// ============================================================================
module nf_run_former #(
  parameter int RUN_LENGTH    = 32,
  parameter int DRAIN_BUFFERS = 2,
  parameter int TAG_WIDTH     = 2,
  parameter int LENGTH_WIDTH  = $clog2(RUN_LENGTH + 1),
  parameter int TOTAL_WIDTH   = $clog2(8 * RUN_LENGTH + 1)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    ray_valid,
  input  logic [63:0]                             ray,
  input  logic [5:0]                              ray_length,
  input  logic                                    ray_close,
  input  logic                                    close_valid,
  output logic                                    ray_take,
  output logic                                    close_take,

  input  logic [7:0]                              bank_room,
  input  logic [7:0]                              bank_read,
  output logic                                    run_assign,
  output logic [2:0]                              run_bank,
  output logic [LENGTH_WIDTH-1:0]                 run_length,
  output logic [DRAIN_BUFFERS-1:0]                drain_valid,
  output logic [DRAIN_BUFFERS-1:0][2:0]           drain_bank,
  output logic [DRAIN_BUFFERS-1:0][TAG_WIDTH-1:0] drain_tag,
  output logic [DRAIN_BUFFERS-1:0][63:0]          drain_ray,

  input  logic                                    generation_full,
  input  logic [TAG_WIDTH-1:0]                    generation_tag,
  output logic                                    generation_push,
  output logic [7:0]                              generation_mask,
  output logic [TOTAL_WIDTH-1:0]                  generation_total,

  output logic                                    busy
);

  logic [RUN_LENGTH-1:0][63:0]     collect_ray;
  logic [RUN_LENGTH-1:0]           collect_valid;
  logic [LENGTH_WIDTH-1:0]         collect_count;
  logic [LENGTH_WIDTH-1:0]         collect_limit;
  logic                            collect_closed;
  logic                            collect_ends_generation;

  logic [RUN_LENGTH-1:0]           occupied;
  logic [RUN_LENGTH-1:0]           greater;
  logic [RUN_LENGTH-1:0]           at_end;
  logic [RUN_LENGTH-1:0]           entry_enable;
  logic [RUN_LENGTH-1:0]           entry_clk;
  logic [RUN_LENGTH-1:0][63:0]     entry_next;
  logic [LENGTH_WIDTH-1:0]         count_base;
  logic [LENGTH_WIDTH-1:0]         limit;
  logic                            full;
  logic                            insert;

  logic [DRAIN_BUFFERS-1:0]        drain_free;
  logic [DRAIN_BUFFERS-1:0]        drain_load;
  logic [7:0]                      bank_draining;
  logic [2:0]                      bank_pointer;
  logic                            move;

  logic [3:0]                      generation_runs;
  logic [7:0]                      generation_bits;
  logic [TOTAL_WIDTH-1:0]          generation_sum;
  logic [7:0]                      moved_bits;
  logic [TOTAL_WIDTH-1:0]          moved_sum;
  logic                            generation_ends;
  logic                            close_alone;

  // ==========================================================================
  // Collect buffer
  // ==========================================================================

  // A run that is moving to a drain buffer no longer counts, so a ray can be
  // inserted in the same cycle. A run's length is the RUN_LEN that was in
  // force when its first ray was accepted at the port.
  assign occupied   = collect_valid & {RUN_LENGTH{!collect_closed}};
  assign count_base = collect_closed ? '0 : collect_count;
  assign limit      = occupied[0] ? collect_limit : LENGTH_WIDTH'(ray_length);
  assign full       = count_base + 1'b1 == limit;

  // Stable insertion: the new ray goes after every ray with an address <= its own
  for (genvar i = 0; i < RUN_LENGTH; i++) begin : g_entry
    assign greater[i] = occupied[i] & (collect_ray[i][23:0] > ray[23:0]);

    if (i == 0) begin : g_first
      assign at_end[i]     = !occupied[i];
      assign entry_next[i] = ray;
    end else begin : g_other
      assign at_end[i]     = !occupied[i] & occupied[i-1];
      assign entry_next[i] = greater[i-1] ? collect_ray[i-1] : ray;
    end

    assign entry_enable[i] = insert & (greater[i] | at_end[i]);

    nf_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= entry_next[i];
    end

    assign collect_ray[i] = stored;
  end

  // ==========================================================================
  // Intake hand-off
  // ==========================================================================

  // A close event without a ray waits until the collect buffer has moved on
  assign ray_take    = ray_valid & (!collect_closed | move);
  assign close_take  = close_valid & !collect_closed;
  assign insert      = ray_take;
  assign close_alone = close_take & !collect_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid           <= '0;
      collect_count           <= '0;
      collect_limit           <= '0;
      collect_closed          <= 1'b0;
      collect_ends_generation <= 1'b0;
    end else if (insert) begin
      collect_valid           <= {occupied[RUN_LENGTH-2:0], 1'b1};
      collect_count           <= count_base + 1'b1;
      collect_limit           <= limit;
      collect_closed          <= full | ray_close;
      collect_ends_generation <= ray_close;
    end else if (close_take && collect_valid[0]) begin
      collect_closed          <= 1'b1;
      collect_ends_generation <= 1'b1;
    end else if (move) begin
      collect_valid           <= '0;
      collect_count           <= '0;
      collect_closed          <= 1'b0;
      collect_ends_generation <= 1'b0;
    end
  end

  // ==========================================================================
  // Move to a drain buffer
  // ==========================================================================

  // A run moves when a drain buffer is free, its bank has space, no other
  // drain buffer writes that bank, and a new generation has a queue slot.
  always_comb begin
    bank_draining = '0;
    for (int d = 0; d < DRAIN_BUFFERS; d++) begin
      bank_draining = bank_draining | ({7'd0, drain_valid[d]} << drain_bank[d]);
    end
  end

  assign drain_free = ~drain_valid;
  assign drain_load = move ? (drain_free & (~drain_free + 1'b1)) : '0;

  assign move = collect_closed
              & (|drain_free)
              & bank_room[bank_pointer]
              & !bank_draining[bank_pointer]
              & ((generation_runs != '0) | !generation_full);

  for (genvar d = 0; d < DRAIN_BUFFERS; d++) begin : g_drain
    nf_drain_buffer #(
      .RUN_LENGTH   (RUN_LENGTH),
      .TAG_WIDTH    (TAG_WIDTH),
      .LENGTH_WIDTH (LENGTH_WIDTH)
    ) u_drain (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .load        (drain_load[d]),
      .load_rays   (collect_ray),
      .load_length (collect_count),
      .load_bank   (bank_pointer),
      .load_tag    (generation_tag),
      .bank_read   (bank_read),
      .valid       (drain_valid[d]),
      .bank        (drain_bank[d]),
      .tag         (drain_tag[d]),
      .ray         (drain_ray[d])
    );
  end

  assign run_assign = move;
  assign run_bank   = bank_pointer;
  assign run_length = collect_count;

  // ==========================================================================
  // Generations
  // ==========================================================================

  // Consecutive runs go to consecutive banks across generation boundaries
  assign moved_bits      = generation_bits | (8'd1 << bank_pointer);
  assign moved_sum       = generation_sum + TOTAL_WIDTH'(collect_count);
  assign generation_ends = collect_ends_generation | (generation_runs == 4'd7);

  assign generation_push  = (move & generation_ends) | (close_alone & (generation_runs != '0));
  assign generation_mask  = move ? moved_bits : generation_bits;
  assign generation_total = move ? moved_sum : generation_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pointer    <= '0;
      generation_runs <= '0;
      generation_bits <= '0;
      generation_sum  <= '0;
    end else begin
      if (move) begin
        bank_pointer <= bank_pointer + 1'b1;
      end
      if (generation_push) begin
        generation_runs <= '0;
        generation_bits <= '0;
        generation_sum  <= '0;
      end else if (move) begin
        generation_runs <= generation_runs + 1'b1;
        generation_bits <= moved_bits;
        generation_sum  <= moved_sum;
      end
    end
  end

  assign busy = collect_valid[0] | (|drain_valid);

endmodule
