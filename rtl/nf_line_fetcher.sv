// ============================================================================
// nf_line_fetcher.sv : node requests, line buffer and pair output
// ============================================================================
module nf_line_fetcher #(
  parameter int CREDIT_CAP = 8,
  // Writes win the line buffer port, so a burst of returned lines holds off
  // every read. Six staging registers keep one pair a cycle through it.
  parameter int STAGES     = 6
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          issue_valid,
  input  logic [63:0]   issue_ray,
  output logic          issue_ready,
  input  logic          sorter_busy,
  output logic          req_valid,
  output logic [23:0]   req_addr,
  input  logic          req_ready,
  input  logic          line_valid,
  input  logic [1023:0] line_data,
  output logic          line_credit,
  output logic          pair_valid,
  output logic [1087:0] pair_data,
  input  logic          pair_ready,
  output logic          pair_event,
  output logic          request_event,
  output logic [7:0]    outstanding
);

  logic        forget;
  logic        requests_empty;
  logic        queue_write;
  logic        queue_new_line;
  logic        queue_full_next;
  logic        queue_read;
  logic [63:0] queue_ray;
  logic        queue_read_new_line;
  logic        queue_nonempty;

  logic                      ram_write;
  logic                      ram_read;
  logic [5:0]                ram_address;
  logic [STAGES-1:0]         stage_load;
  logic                      stage_from_capture;
  logic [$clog2(STAGES)-1:0] pair_select;
  logic                      pair_armed;
  logic                      pair_armed_empty;
  logic                      slot_free;

  // ==========================================================================
  // Node requests and match queue
  // ==========================================================================

  nf_requester u_requester (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_address   (issue_ray[23:0]),
    .issue_ready     (issue_ready),
    .forget          (forget),
    .queue_full_next (queue_full_next),
    .queue_write     (queue_write),
    .queue_new_line  (queue_new_line),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_ready       (req_ready),
    .line_valid      (line_valid),
    .requests_empty  (requests_empty),
    .request_event   (request_event),
    .outstanding     (outstanding)
  );

  nf_match_queue u_match_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .write          (queue_write),
    .write_ray      (issue_ray),
    .write_new_line (queue_new_line),
    .full_next      (queue_full_next),
    .read           (queue_read),
    .read_ray       (queue_ray),
    .read_new_line  (queue_read_new_line),
    .nonempty       (queue_nonempty)
  );

  // ==========================================================================
  // Pairing control and credits
  // ==========================================================================

  nf_pairing #(
    .STAGES (STAGES)
  ) u_pairing (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .sorter_busy        (sorter_busy),
    .issue_valid        (issue_valid),
    .requests_empty     (requests_empty),
    .forget             (forget),
    .queue_nonempty     (queue_nonempty),
    .queue_read         (queue_read),
    .queue_ray          (queue_ray),
    .queue_new_line     (queue_read_new_line),
    .line_valid         (line_valid),
    .ram_write          (ram_write),
    .ram_read           (ram_read),
    .ram_address        (ram_address),
    .stage_load         (stage_load),
    .stage_from_capture (stage_from_capture),
    .pair_select        (pair_select),
    .pair_armed         (pair_armed),
    .pair_armed_empty   (pair_armed_empty),
    .pair_ready         (pair_ready),
    .pair_valid         (pair_valid),
    .pair_ray           (pair_data[63:0]),
    .pair_event         (pair_event),
    .slot_free          (slot_free)
  );

  nf_credit #(
    .CREDIT_CAP (CREDIT_CAP)
  ) u_credit (
    .clk         (clk),
    .rst_n       (rst_n),
    .line_valid  (line_valid),
    .slot_free   (slot_free),
    .line_credit (line_credit)
  );

  // ==========================================================================
  // Line lanes
  // ==========================================================================

  nf_line_lane #(
    .STAGES (STAGES)
  ) u_line_lane_0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .line_valid         (line_valid),
    .line_quarter       (line_data[255:0]),
    .ram_write          (ram_write),
    .ram_read           (ram_read),
    .ram_address        (ram_address),
    .stage_load         (stage_load),
    .stage_from_capture (stage_from_capture),
    .pair_select        (pair_select),
    .pair_ready         (pair_ready),
    .pair_armed         (pair_armed),
    .pair_armed_empty   (pair_armed_empty),
    .pair_quarter       (pair_data[319:64])
  );

  nf_line_lane #(
    .STAGES (STAGES)
  ) u_line_lane_1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .line_valid         (line_valid),
    .line_quarter       (line_data[511:256]),
    .ram_write          (ram_write),
    .ram_read           (ram_read),
    .ram_address        (ram_address),
    .stage_load         (stage_load),
    .stage_from_capture (stage_from_capture),
    .pair_select        (pair_select),
    .pair_ready         (pair_ready),
    .pair_armed         (pair_armed),
    .pair_armed_empty   (pair_armed_empty),
    .pair_quarter       (pair_data[575:320])
  );

  nf_line_lane #(
    .STAGES (STAGES)
  ) u_line_lane_2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .line_valid         (line_valid),
    .line_quarter       (line_data[767:512]),
    .ram_write          (ram_write),
    .ram_read           (ram_read),
    .ram_address        (ram_address),
    .stage_load         (stage_load),
    .stage_from_capture (stage_from_capture),
    .pair_select        (pair_select),
    .pair_ready         (pair_ready),
    .pair_armed         (pair_armed),
    .pair_armed_empty   (pair_armed_empty),
    .pair_quarter       (pair_data[831:576])
  );

  nf_line_lane #(
    .STAGES (STAGES)
  ) u_line_lane_3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .line_valid         (line_valid),
    .line_quarter       (line_data[1023:768]),
    .ram_write          (ram_write),
    .ram_read           (ram_read),
    .ram_address        (ram_address),
    .stage_load         (stage_load),
    .stage_from_capture (stage_from_capture),
    .pair_select        (pair_select),
    .pair_ready         (pair_ready),
    .pair_armed         (pair_armed),
    .pair_armed_empty   (pair_armed_empty),
    .pair_quarter       (pair_data[1087:832])
  );

endmodule
