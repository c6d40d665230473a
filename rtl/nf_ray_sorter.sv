// ============================================================================
// nf_ray_sorter.sv : intake, run former, pending banks and merge
// ============================================================================
module nf_ray_sorter #(
  parameter int RUN_LENGTH     = 32,
  parameter int DRAIN_BUFFERS  = 3,
  parameter int PREFETCH_DEPTH = 4,
  parameter int GENERATIONS    = 8,
  parameter int BANK_RUNS      = 4,
  parameter int START_DELAY    = RUN_LENGTH + 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ray_valid,
  input  logic [63:0] ray_data,
  output logic        ray_ready,

  input  logic        cfg_accept,
  input  logic [5:0]  cfg_run_length,
  input  logic [7:0]  cfg_idle_close,

  output logic        issue_valid,
  output logic [63:0] issue_ray,
  input  logic        issue_ready,

  output logic        busy,
  output logic        ray_event
);

  localparam int LENGTH_WIDTH = $clog2(RUN_LENGTH + 1);
  localparam int TOTAL_WIDTH  = $clog2(8 * RUN_LENGTH + 1);
  localparam int TAG_WIDTH    = $clog2(GENERATIONS);

  logic                                    intake_ray_valid;
  logic [63:0]                             intake_ray;
  logic [5:0]                              intake_ray_length;
  logic                                    intake_ray_close;
  logic                                    intake_close_valid;
  logic                                    intake_ray_take;
  logic                                    intake_close_take;
  logic                                    intake_busy;

  logic                                    run_assign;
  logic [2:0]                              run_bank;
  logic [LENGTH_WIDTH-1:0]                 run_length;
  logic [DRAIN_BUFFERS-1:0]                drain_valid;
  logic [DRAIN_BUFFERS-1:0][2:0]           drain_bank;
  logic [DRAIN_BUFFERS-1:0][TAG_WIDTH-1:0] drain_tag;
  logic [DRAIN_BUFFERS-1:0][63:0]          drain_ray;
  logic                                    former_busy;

  logic                                    generation_push;
  logic [7:0]                              generation_mask;
  logic [TOTAL_WIDTH-1:0]                  generation_total;
  logic [TAG_WIDTH-1:0]                    generation_tag;
  logic                                    generation_full;
  logic                                    generation_done;
  logic                                    head_ready;
  logic [7:0]                              head_mask;
  logic [TOTAL_WIDTH-1:0]                  head_total;
  logic                                    next_ready;
  logic [7:0]                              next_mask;
  logic [TOTAL_WIDTH-1:0]                  next_total;

  logic [7:0]                              bank_room;
  logic [7:0]                              bank_read;
  logic [7:0]                              bank_read_valid;
  logic [7:0][63:0]                        bank_read_data;
  logic [7:0]                              bank_read_last;
  logic [7:0]                              bank_busy;
  logic [7:0]                              prefetch_room;
  logic                                    merge_busy;

  // ==========================================================================
  // Intake
  // ==========================================================================

  nf_intake u_intake (
    .clk             (clk),
    .rst_n           (rst_n),
    .ray_valid       (ray_valid),
    .ray_data        (ray_data),
    .ray_ready       (ray_ready),
    .ray_event       (ray_event),
    .cfg_accept      (cfg_accept),
    .cfg_run_length  (cfg_run_length),
    .cfg_idle_close  (cfg_idle_close),
    .out_ray_valid   (intake_ray_valid),
    .out_ray         (intake_ray),
    .out_ray_length  (intake_ray_length),
    .out_ray_close   (intake_ray_close),
    .out_close_valid (intake_close_valid),
    .out_ray_take    (intake_ray_take),
    .out_close_take  (intake_close_take),
    .busy            (intake_busy)
  );

  // ==========================================================================
  // Run former
  // ==========================================================================

  nf_run_former #(
    .RUN_LENGTH       (RUN_LENGTH),
    .DRAIN_BUFFERS    (DRAIN_BUFFERS),
    .TAG_WIDTH        (TAG_WIDTH),
    .LENGTH_WIDTH     (LENGTH_WIDTH),
    .TOTAL_WIDTH      (TOTAL_WIDTH)
  ) u_run_former (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ray_valid        (intake_ray_valid),
    .ray              (intake_ray),
    .ray_length       (intake_ray_length),
    .ray_close        (intake_ray_close),
    .close_valid      (intake_close_valid),
    .ray_take         (intake_ray_take),
    .close_take       (intake_close_take),
    .bank_room        (bank_room),
    .bank_read        (bank_read),
    .run_assign       (run_assign),
    .run_bank         (run_bank),
    .run_length       (run_length),
    .drain_valid      (drain_valid),
    .drain_bank       (drain_bank),
    .drain_tag        (drain_tag),
    .drain_ray        (drain_ray),
    .generation_full  (generation_full),
    .generation_tag   (generation_tag),
    .generation_push  (generation_push),
    .generation_mask  (generation_mask),
    .generation_total (generation_total),
    .busy             (former_busy)
  );

  nf_generation_queue #(
    .GENERATIONS   (GENERATIONS),
    .DRAIN_BUFFERS (DRAIN_BUFFERS),
    .TAG_WIDTH     (TAG_WIDTH),
    .TOTAL_WIDTH   (TOTAL_WIDTH)
  ) u_generation_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (generation_push),
    .push_mask     (generation_mask),
    .push_total    (generation_total),
    .tag           (generation_tag),
    .full          (generation_full),
    .drain_valid   (drain_valid),
    .drain_tag     (drain_tag),
    .pop           (generation_done),
    .head_ready    (head_ready),
    .head_mask     (head_mask),
    .head_total    (head_total),
    .next_ready    (next_ready),
    .next_mask     (next_mask),
    .next_total    (next_total)
  );

  // ==========================================================================
  // Pending banks
  // ==========================================================================

  nf_bank #(
    .BANK          (0),
    .RUN_LENGTH    (RUN_LENGTH),
    .DRAIN_BUFFERS (DRAIN_BUFFERS),
    .RUNS          (BANK_RUNS),
    .LENGTH_WIDTH  (LENGTH_WIDTH)
  ) u_bank_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .run_assign    (run_assign & (run_bank == 3'd0)),
    .run_length    (run_length),
    .room          (bank_room[0]),
    .drain_valid   (drain_valid),
    .drain_bank    (drain_bank),
    .drain_ray     (drain_ray),
    .prefetch_room (prefetch_room[0]),
    .read          (bank_read[0]),
    .read_valid    (bank_read_valid[0]),
    .read_data     (bank_read_data[0]),
    .read_last     (bank_read_last[0]),
    .busy          (bank_busy[0])
  );

  nf_bank #(
    .BANK          (1),
    .RUN_LENGTH    (RUN_LENGTH),
    .DRAIN_BUFFERS (DRAIN_BUFFERS),
    .RUNS          (BANK_RUNS),
    .LENGTH_WIDTH  (LENGTH_WIDTH)
  ) u_bank_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .run_assign    (run_assign & (run_bank == 3'd1)),
    .run_length    (run_length),
    .room          (bank_room[1]),
    .drain_valid   (drain_valid),
    .drain_bank    (drain_bank),
    .drain_ray     (drain_ray),
    .prefetch_room (prefetch_room[1]),
    .read          (bank_read[1]),
    .read_valid    (bank_read_valid[1]),
    .read_data     (bank_read_data[1]),
    .read_last     (bank_read_last[1]),
    .busy          (bank_busy[1])
  );

  nf_bank #(
    .BANK          (2),
    .RUN_LENGTH    (RUN_LENGTH),
    .DRAIN_BUFFERS (DRAIN_BUFFERS),
    .RUNS          (BANK_RUNS),
    .LENGTH_WIDTH  (LENGTH_WIDTH)
  ) u_bank_2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .run_assign    (run_assign & (run_bank == 3'd2)),
    .run_length    (run_length),
    .room          (bank_room[2]),
    .drain_valid   (drain_valid),
    .drain_bank    (drain_bank),
    .drain_ray     (drain_ray),
    .prefetch_room (prefetch_room[2]),
    .read          (bank_read[2]),
    .read_valid    (bank_read_valid[2]),
    .read_data     (bank_read_data[2]),
    .read_last     (bank_read_last[2]),
    .busy          (bank_busy[2])
  );

  nf_bank #(
    .BANK          (3),
    .RUN_LENGTH    (RUN_LENGTH),
    .DRAIN_BUFFERS (DRAIN_BUFFERS),
    .RUNS          (BANK_RUNS),
    .LENGTH_WIDTH  (LENGTH_WIDTH)
  ) u_bank_3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .run_assign    (run_assign & (run_bank == 3'd3)),
    .run_length    (run_length),
    .room          (bank_room[3]),
    .drain_valid   (drain_valid),
    .drain_bank    (drain_bank),
    .drain_ray     (drain_ray),
    .prefetch_room (prefetch_room[3]),
    .read          (bank_read[3]),
    .read_valid    (bank_read_valid[3]),
    .read_data     (bank_read_data[3]),
    .read_last     (bank_read_last[3]),
    .busy          (bank_busy[3])
  );

  nf_bank #(
    .BANK          (4),
    .RUN_LENGTH    (RUN_LENGTH),
    .DRAIN_BUFFERS (DRAIN_BUFFERS),
    .RUNS          (BANK_RUNS),
    .LENGTH_WIDTH  (LENGTH_WIDTH)
  ) u_bank_4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .run_assign    (run_assign & (run_bank == 3'd4)),
    .run_length    (run_length),
    .room          (bank_room[4]),
    .drain_valid   (drain_valid),
    .drain_bank    (drain_bank),
    .drain_ray     (drain_ray),
    .prefetch_room (prefetch_room[4]),
    .read          (bank_read[4]),
    .read_valid    (bank_read_valid[4]),
    .read_data     (bank_read_data[4]),
    .read_last     (bank_read_last[4]),
    .busy          (bank_busy[4])
  );

  nf_bank #(
    .BANK          (5),
    .RUN_LENGTH    (RUN_LENGTH),
    .DRAIN_BUFFERS (DRAIN_BUFFERS),
    .RUNS          (BANK_RUNS),
    .LENGTH_WIDTH  (LENGTH_WIDTH)
  ) u_bank_5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .run_assign    (run_assign & (run_bank == 3'd5)),
    .run_length    (run_length),
    .room          (bank_room[5]),
    .drain_valid   (drain_valid),
    .drain_bank    (drain_bank),
    .drain_ray     (drain_ray),
    .prefetch_room (prefetch_room[5]),
    .read          (bank_read[5]),
    .read_valid    (bank_read_valid[5]),
    .read_data     (bank_read_data[5]),
    .read_last     (bank_read_last[5]),
    .busy          (bank_busy[5])
  );

  nf_bank #(
    .BANK          (6),
    .RUN_LENGTH    (RUN_LENGTH),
    .DRAIN_BUFFERS (DRAIN_BUFFERS),
    .RUNS          (BANK_RUNS),
    .LENGTH_WIDTH  (LENGTH_WIDTH)
  ) u_bank_6 (
    .clk           (clk),
    .rst_n         (rst_n),
    .run_assign    (run_assign & (run_bank == 3'd6)),
    .run_length    (run_length),
    .room          (bank_room[6]),
    .drain_valid   (drain_valid),
    .drain_bank    (drain_bank),
    .drain_ray     (drain_ray),
    .prefetch_room (prefetch_room[6]),
    .read          (bank_read[6]),
    .read_valid    (bank_read_valid[6]),
    .read_data     (bank_read_data[6]),
    .read_last     (bank_read_last[6]),
    .busy          (bank_busy[6])
  );

  nf_bank #(
    .BANK          (7),
    .RUN_LENGTH    (RUN_LENGTH),
    .DRAIN_BUFFERS (DRAIN_BUFFERS),
    .RUNS          (BANK_RUNS),
    .LENGTH_WIDTH  (LENGTH_WIDTH)
  ) u_bank_7 (
    .clk           (clk),
    .rst_n         (rst_n),
    .run_assign    (run_assign & (run_bank == 3'd7)),
    .run_length    (run_length),
    .room          (bank_room[7]),
    .drain_valid   (drain_valid),
    .drain_bank    (drain_bank),
    .drain_ray     (drain_ray),
    .prefetch_room (prefetch_room[7]),
    .read          (bank_read[7]),
    .read_valid    (bank_read_valid[7]),
    .read_data     (bank_read_data[7]),
    .read_last     (bank_read_last[7]),
    .busy          (bank_busy[7])
  );

  // ==========================================================================
  // Merge
  // ==========================================================================

  nf_merge #(
    .PREFETCH_DEPTH        (PREFETCH_DEPTH),
    .START_DELAY           (START_DELAY),
    .TOTAL_WIDTH           (TOTAL_WIDTH)
  ) u_merge (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .bank_read             (bank_read),
    .bank_read_valid       (bank_read_valid),
    .bank_read_data        (bank_read_data),
    .bank_read_last        (bank_read_last),
    .prefetch_room         (prefetch_room),
    .generation_ready      (head_ready),
    .generation_mask       (head_mask),
    .generation_total      (head_total),
    .next_generation_ready (next_ready),
    .next_generation_mask  (next_mask),
    .next_generation_total (next_total),
    .generation_done       (generation_done),
    .issue_valid           (issue_valid),
    .issue_ray             (issue_ray),
    .issue_ready           (issue_ready),
    .busy                  (merge_busy)
  );

  assign busy = intake_busy | former_busy | (|bank_busy) | merge_busy;

endmodule
