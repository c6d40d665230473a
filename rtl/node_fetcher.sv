// ============================================================================
// node_fetcher.sv : ray-stream node fetcher, top level
// ============================================================================
module node_fetcher #(
  parameter int RUN_LENGTH = 19
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ring_clk,
  input  logic           ring_rst_n,

  input  logic           ray_valid,
  input  logic [63:0]    ray_data,
  output logic           ray_ready,

  output logic           req_valid,
  output logic [23:0]    req_addr,
  input  logic           req_ready,

  input  logic           line_valid,
  input  logic [1023:0]  line_data,
  output logic           line_credit,

  output logic           pair_valid,
  output logic [1087:0]  pair_data,
  input  logic           pair_ready,

  input  logic           ring_in_valid,
  input  logic [7:0]     ring_in_data,
  output logic           ring_out_valid,
  output logic [7:0]     ring_out_data,

  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [23:0]    scan_in,
  output logic [23:0]    scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic ring_domain_rst_n;

  nf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  nf_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Port handshakes held off in reset
  // ==========================================================================

  // The domain's registers take the reset one edge after the synchronizer
  // asserts it, so these outputs are forced low from the synchronizer itself
  // and no port takes a transfer while the logic behind it is in reset.
  logic unit_ray_ready;
  logic unit_req_valid;
  logic unit_line_credit;
  logic unit_pair_valid;
  logic unit_ring_out_valid;

  assign ray_ready      = unit_ray_ready & core_rst_n;
  assign req_valid      = unit_req_valid & core_rst_n;
  assign line_credit    = unit_line_credit & core_rst_n;
  assign pair_valid     = unit_pair_valid & core_rst_n;
  assign ring_out_valid = unit_ring_out_valid & ring_domain_rst_n;

  // ==========================================================================
  // Sorter
  // ==========================================================================

  logic        cfg_accept;
  logic [5:0]  cfg_run_length;
  logic [7:0]  cfg_idle_close;
  logic        issue_valid;
  logic [63:0] issue_ray;
  logic        issue_ready;
  logic        sorter_busy;
  logic        ray_event;

  nf_ray_sorter #(
    .RUN_LENGTH (RUN_LENGTH)
  ) u_sorter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ray_valid      (ray_valid),
    .ray_data       (ray_data),
    .ray_ready      (unit_ray_ready),
    .cfg_accept     (cfg_accept),
    .cfg_run_length (cfg_run_length),
    .cfg_idle_close (cfg_idle_close),
    .issue_valid    (issue_valid),
    .issue_ray      (issue_ray),
    .issue_ready    (issue_ready),
    .busy           (sorter_busy),
    .ray_event      (ray_event)
  );

  // ==========================================================================
  // Line fetcher
  // ==========================================================================

  logic       pair_event;
  logic       request_event;
  logic [7:0] outstanding;

  nf_line_fetcher u_fetch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_ray     (issue_ray),
    .issue_ready   (issue_ready),
    .sorter_busy   (sorter_busy),
    .req_valid     (unit_req_valid),
    .req_addr      (req_addr),
    .req_ready     (req_ready),
    .line_valid    (line_valid),
    .line_data     (line_data),
    .line_credit   (unit_line_credit),
    .pair_valid    (unit_pair_valid),
    .pair_data     (pair_data),
    .pair_ready    (pair_ready),
    .pair_event    (pair_event),
    .request_event (request_event),
    .outstanding   (outstanding)
  );

  // ==========================================================================
  // Control ring
  // ==========================================================================

  nf_control_ring #(
    .RUN_LENGTH (RUN_LENGTH)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (unit_ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_accept     (cfg_accept),
    .cfg_run_length (cfg_run_length),
    .cfg_idle_close (cfg_idle_close),
    .ray_event      (ray_event),
    .pair_event     (pair_event),
    .request_event  (request_event),
    .outstanding    (outstanding)
  );

endmodule
