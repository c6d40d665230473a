// ============================================================================
// nf_merge.sv : merge unit, lowest head address each cycle
// ============================================================================
module nf_merge #(
  parameter int PREFETCH_DEPTH = 4,
  parameter int START_DELAY    = 48,
  parameter int TOTAL_WIDTH    = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [7:0]             bank_read,
  input  logic [7:0]             bank_read_valid,
  input  logic [7:0][63:0]       bank_read_data,
  input  logic [7:0]             bank_read_last,
  output logic [7:0]             prefetch_room,

  input  logic                   generation_ready,
  input  logic [7:0]             generation_mask,
  input  logic [TOTAL_WIDTH-1:0] generation_total,
  input  logic                   next_generation_ready,
  input  logic [7:0]             next_generation_mask,
  input  logic [TOTAL_WIDTH-1:0] next_generation_total,
  output logic                   generation_done,

  output logic                   issue_valid,
  output logic [63:0]            issue_ray,
  input  logic                   issue_ready,

  output logic                   busy
);

  localparam int DELAY_WIDTH = $clog2(START_DELAY + 2);

  logic [7:0]             fifo_nonempty;
  logic [7:0][64:0]       fifo_data;
  logic [7:0]             fifo_take;
  logic [7:0]             fifo_busy;

  logic [7:0][63:0]       head_ray;
  logic [7:0]             head_last;
  logic [7:0]             head_valid;
  logic [7:0][23:0]       head_address;
  logic [7:0]             head_load;

  logic [6:0][7:0]        less;
  // Kept by name: the tie rule of a later stepping is built on these nets
  (* keep *)
  logic [6:0][7:0]        equal;
  logic [7:0][7:0]        beats;
  logic [7:0]             win;
  logic [7:0]             pop;
  logic [7:0][63:0]       win_ray;
  logic [63:0]            pick_ray;

  logic                   active;
  logic                   active_next;
  logic [7:0]             mask;
  logic [7:0]             mask_next;
  logic [TOTAL_WIDTH-1:0] remaining;
  logic [TOTAL_WIDTH-1:0] remaining_next;
  logic                   remaining_one;
  logic                   all_present;
  logic [DELAY_WIDTH-1:0] waited;
  logic                   start;
  logic                   go;
  logic                   last_pick;

  logic                   issue_full;
  logic                   issue_take;
  logic                   spare_valid;
  logic [63:0]            spare_ray;

  // ==========================================================================
  // Prefetch queues and heads
  // ==========================================================================

  for (genvar b = 0; b < 8; b++) begin : g_bank
    nf_prefetch_fifo #(
      .DEPTH (PREFETCH_DEPTH)
    ) u_prefetch (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .reserve    (bank_read[b]),
      .write      (bank_read_valid[b]),
      .write_data ({bank_read_last[b], bank_read_data[b]}),
      .take       (fifo_take[b]),
      .room       (prefetch_room[b]),
      .nonempty   (fifo_nonempty[b]),
      .read_data  (fifo_data[b]),
      .busy       (fifo_busy[b])
    );

    // Refill in the cycle the head leaves
    assign head_load[b] = pop[b] | !head_valid[b];
    assign fifo_take[b] = head_load[b] & fifo_nonempty[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[b] <= 1'b0;
      end else begin
        head_valid[b] <= fifo_nonempty[b] | (head_valid[b] & !pop[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (head_load[b]) begin
        head_ray[b]  <= fifo_data[b][63:0];
        head_last[b] <= fifo_data[b][64];
      end
    end

    assign head_address[b] = head_ray[b][23:0];
  end

  // ==========================================================================
  // Pairwise compares
  // ==========================================================================

  nf_head_compare u_compare_0_1 (
    .a_address (head_address[0]),
    .b_address (head_address[1]),
    .less      (less[0][1]),
    .equal     (equal[0][1])
  );

  nf_head_compare u_compare_0_2 (
    .a_address (head_address[0]),
    .b_address (head_address[2]),
    .less      (less[0][2]),
    .equal     (equal[0][2])
  );

  nf_head_compare u_compare_0_3 (
    .a_address (head_address[0]),
    .b_address (head_address[3]),
    .less      (less[0][3]),
    .equal     (equal[0][3])
  );

  nf_head_compare u_compare_0_4 (
    .a_address (head_address[0]),
    .b_address (head_address[4]),
    .less      (less[0][4]),
    .equal     (equal[0][4])
  );

  nf_head_compare u_compare_0_5 (
    .a_address (head_address[0]),
    .b_address (head_address[5]),
    .less      (less[0][5]),
    .equal     (equal[0][5])
  );

  nf_head_compare u_compare_0_6 (
    .a_address (head_address[0]),
    .b_address (head_address[6]),
    .less      (less[0][6]),
    .equal     (equal[0][6])
  );

  nf_head_compare u_compare_0_7 (
    .a_address (head_address[0]),
    .b_address (head_address[7]),
    .less      (less[0][7]),
    .equal     (equal[0][7])
  );

  nf_head_compare u_compare_1_2 (
    .a_address (head_address[1]),
    .b_address (head_address[2]),
    .less      (less[1][2]),
    .equal     (equal[1][2])
  );

  nf_head_compare u_compare_1_3 (
    .a_address (head_address[1]),
    .b_address (head_address[3]),
    .less      (less[1][3]),
    .equal     (equal[1][3])
  );

  nf_head_compare u_compare_1_4 (
    .a_address (head_address[1]),
    .b_address (head_address[4]),
    .less      (less[1][4]),
    .equal     (equal[1][4])
  );

  nf_head_compare u_compare_1_5 (
    .a_address (head_address[1]),
    .b_address (head_address[5]),
    .less      (less[1][5]),
    .equal     (equal[1][5])
  );

  nf_head_compare u_compare_1_6 (
    .a_address (head_address[1]),
    .b_address (head_address[6]),
    .less      (less[1][6]),
    .equal     (equal[1][6])
  );

  nf_head_compare u_compare_1_7 (
    .a_address (head_address[1]),
    .b_address (head_address[7]),
    .less      (less[1][7]),
    .equal     (equal[1][7])
  );

  nf_head_compare u_compare_2_3 (
    .a_address (head_address[2]),
    .b_address (head_address[3]),
    .less      (less[2][3]),
    .equal     (equal[2][3])
  );

  nf_head_compare u_compare_2_4 (
    .a_address (head_address[2]),
    .b_address (head_address[4]),
    .less      (less[2][4]),
    .equal     (equal[2][4])
  );

  nf_head_compare u_compare_2_5 (
    .a_address (head_address[2]),
    .b_address (head_address[5]),
    .less      (less[2][5]),
    .equal     (equal[2][5])
  );

  nf_head_compare u_compare_2_6 (
    .a_address (head_address[2]),
    .b_address (head_address[6]),
    .less      (less[2][6]),
    .equal     (equal[2][6])
  );

  nf_head_compare u_compare_2_7 (
    .a_address (head_address[2]),
    .b_address (head_address[7]),
    .less      (less[2][7]),
    .equal     (equal[2][7])
  );

  nf_head_compare u_compare_3_4 (
    .a_address (head_address[3]),
    .b_address (head_address[4]),
    .less      (less[3][4]),
    .equal     (equal[3][4])
  );

  nf_head_compare u_compare_3_5 (
    .a_address (head_address[3]),
    .b_address (head_address[5]),
    .less      (less[3][5]),
    .equal     (equal[3][5])
  );

  nf_head_compare u_compare_3_6 (
    .a_address (head_address[3]),
    .b_address (head_address[6]),
    .less      (less[3][6]),
    .equal     (equal[3][6])
  );

  nf_head_compare u_compare_3_7 (
    .a_address (head_address[3]),
    .b_address (head_address[7]),
    .less      (less[3][7]),
    .equal     (equal[3][7])
  );

  nf_head_compare u_compare_4_5 (
    .a_address (head_address[4]),
    .b_address (head_address[5]),
    .less      (less[4][5]),
    .equal     (equal[4][5])
  );

  nf_head_compare u_compare_4_6 (
    .a_address (head_address[4]),
    .b_address (head_address[6]),
    .less      (less[4][6]),
    .equal     (equal[4][6])
  );

  nf_head_compare u_compare_4_7 (
    .a_address (head_address[4]),
    .b_address (head_address[7]),
    .less      (less[4][7]),
    .equal     (equal[4][7])
  );

  nf_head_compare u_compare_5_6 (
    .a_address (head_address[5]),
    .b_address (head_address[6]),
    .less      (less[5][6]),
    .equal     (equal[5][6])
  );

  nf_head_compare u_compare_5_7 (
    .a_address (head_address[5]),
    .b_address (head_address[7]),
    .less      (less[5][7]),
    .equal     (equal[5][7])
  );

  nf_head_compare u_compare_6_7 (
    .a_address (head_address[6]),
    .b_address (head_address[7]),
    .less      (less[6][7]),
    .equal     (equal[6][7])
  );

  // ==========================================================================
  // Winner
  // ==========================================================================

  // Ties go to the lower bank number
  for (genvar i = 0; i < 8; i++) begin : g_beats_row
    for (genvar j = 0; j < 8; j++) begin : g_beats_column
      if (i < j) begin : g_lower
        assign beats[i][j] = less[i][j] | equal[i][j];
      end else if (i > j) begin : g_higher
        assign beats[i][j] = !less[j][i] & !equal[j][i];
      end else begin : g_self
        assign beats[i][j] = 1'b1;
      end
    end
  end

  // A bank outside the generation is beaten by every bank inside it
  for (genvar i = 0; i < 8; i++) begin : g_win
    assign win[i]     = mask[i] & (&(beats[i] | ~mask));
    assign pop[i]     = go & win[i];
    assign win_ray[i] = win[i] ? head_ray[i] : '0;
  end

  always_comb begin
    pick_ray = '0;
    for (int i = 0; i < 8; i++) begin
      pick_ray = pick_ray | win_ray[i];
    end
  end

  // ==========================================================================
  // Generation control
  // ==========================================================================

  assign all_present = &(head_valid | ~mask);
  assign issue_full  = issue_valid & spare_valid;
  assign go          = active & all_present & !issue_full;
  assign last_pick   = go & remaining_one;

  assign generation_done = last_pick;

  // A generation that finds the merge idle starts only after a fixed delay.
  // The delay is kept as slack against later drains that the merge reads
  // hold up, so that back-to-back generations then follow without a bubble.
  assign start = generation_ready & (waited == DELAY_WIDTH'(START_DELAY));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited <= '0;
    end else if (active || !generation_ready) begin
      waited <= '0;
    end else if (!start) begin
      waited <= waited + 1'b1;
    end
  end

  // The switch to the next generation does not wait for the winner, because
  // the last pick is known from the ray count alone.
  always_comb begin
    active_next    = active;
    mask_next      = mask & ~(pop & head_last);
    remaining_next = remaining - TOTAL_WIDTH'(go);
    if (!active) begin
      active_next    = start;
      mask_next      = start ? generation_mask : '0;
      remaining_next = generation_total;
    end else if (last_pick) begin
      active_next    = next_generation_ready;
      mask_next      = next_generation_ready ? next_generation_mask : '0;
      remaining_next = next_generation_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      mask          <= '0;
      remaining     <= '0;
      remaining_one <= 1'b0;
    end else begin
      active        <= active_next;
      mask          <= mask_next;
      remaining     <= remaining_next;
      remaining_one <= remaining_next == TOTAL_WIDTH'(1);
    end
  end

  // ==========================================================================
  // Issue queue
  // ==========================================================================

  // Two entries, so that issue_ready never reaches the merge loop
  assign issue_take = issue_valid & issue_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!issue_valid || issue_take) begin
        issue_valid <= spare_valid | go;
      end
      spare_valid <= (spare_valid & !issue_take) | (go & issue_valid & !issue_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_valid || issue_take) begin
      issue_ray <= spare_valid ? spare_ray : pick_ray;
    end
    if (!spare_valid) begin
      spare_ray <= pick_ray;
    end
  end

  assign busy = (|fifo_busy) | (|head_valid) | issue_valid;

endmodule
