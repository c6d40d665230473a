// ============================================================================
// nf_control_ring.sv : control ring node, registers and crossings
// ============================================================================
module nf_control_ring #(
  parameter int RUN_LENGTH = 32
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       scan_en,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic       cfg_accept,
  output logic [5:0] cfg_run_length,
  output logic [7:0] cfg_idle_close,

  input  logic       ray_event,
  input  logic       pair_event,
  input  logic       request_event,
  input  logic [7:0] outstanding
);

  localparam int IDLE_CLOSE_INIT = 16;

  // ==========================================================================
  // Ring node and registers
  // ==========================================================================

  logic        register_write;
  logic [7:0]  register_address;
  logic [7:0]  register_write_data;
  logic [7:0]  register_read_data;
  logic        ring_enable;
  logic [7:0]  ring_run_length;
  logic [7:0]  ring_idle_close;
  logic        config_written;
  logic        snapshot_start;
  logic        snapshot_complete;
  logic [7:0]  snapshot_outstanding;
  logic [31:0] snapshot_rays;
  logic [31:0] snapshot_pairs;
  logic [31:0] snapshot_requests;

  nf_ring_node u_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  nf_ring_registers #(
    .RUN_LENGTH      (RUN_LENGTH),
    .IDLE_CLOSE_INIT (IDLE_CLOSE_INIT)
  ) u_registers (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .write                (register_write),
    .address              (register_address),
    .write_data           (register_write_data),
    .read_data            (register_read_data),
    .enable               (ring_enable),
    .run_length           (ring_run_length),
    .idle_close           (ring_idle_close),
    .config_written       (config_written),
    .snapshot_start       (snapshot_start),
    .snapshot_complete    (snapshot_complete),
    .snapshot_outstanding (snapshot_outstanding),
    .snapshot_rays        (snapshot_rays),
    .snapshot_pairs       (snapshot_pairs),
    .snapshot_requests    (snapshot_requests)
  );

  // ==========================================================================
  // Configuration into the core
  // ==========================================================================

  nf_config_crossing #(
    .RUN_LENGTH      (RUN_LENGTH),
    .IDLE_CLOSE_INIT (IDLE_CLOSE_INIT)
  ) u_config (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_enable         (ring_enable),
    .ring_run_length     (ring_run_length),
    .ring_idle_close     (ring_idle_close),
    .ring_config_written (config_written),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .cfg_accept          (cfg_accept),
    .cfg_run_length      (cfg_run_length),
    .cfg_idle_close      (cfg_idle_close)
  );

  // ==========================================================================
  // Event counters and snapshot
  // ==========================================================================

  logic [31:0] ray_count;
  logic [31:0] pair_count;
  logic [31:0] request_count;

  nf_event_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ray_event     (ray_event),
    .pair_event    (pair_event),
    .request_event (request_event),
    .ray_count     (ray_count),
    .pair_count    (pair_count),
    .request_count (request_count)
  );

  nf_snapshot_crossing u_snapshot (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .scan_en              (scan_en),
    .snapshot_start       (snapshot_start),
    .snapshot_complete    (snapshot_complete),
    .snapshot_outstanding (snapshot_outstanding),
    .snapshot_rays        (snapshot_rays),
    .snapshot_pairs       (snapshot_pairs),
    .snapshot_requests    (snapshot_requests),
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .outstanding          (outstanding),
    .ray_count            (ray_count),
    .pair_count           (pair_count),
    .request_count        (request_count)
  );

endmodule
