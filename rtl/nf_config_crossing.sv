// ============================================================================
// nf_config_crossing.sv : ring configuration into the core domain
// ============================================================================
module nf_config_crossing #(
  parameter int RUN_LENGTH      = 32,
  parameter int IDLE_CLOSE_INIT = 16
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_enable,
  input  logic [7:0] ring_run_length,
  input  logic [7:0] ring_idle_close,
  input  logic       ring_config_written,

  input  logic       clk,
  input  logic       core_rst_n,
  output logic       cfg_accept,
  output logic [5:0] cfg_run_length,
  output logic [7:0] cfg_idle_close
);

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic ring_started;
  logic config_toggle;
  logic reload_request;
  logic reload_request_ring;

  nf_sync u_reload_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reload_request),
    .q     (reload_request_ring)
  );

  // The toggle flips at the same edge as any change of the held values. It also
  // flips once as the ring reset ends, and in every ring cycle in which the core
  // asks for a reload. The core reads the held values after each flip it sees.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_started  <= 1'b0;
      config_toggle <= 1'b0;
    end else begin
      ring_started <= 1'b1;
      if (!ring_started || ring_config_written || reload_request_ring) begin
        config_toggle <= ~config_toggle;
      end
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic       config_toggle_core;
  logic       toggle_seen;
  logic [1:0] settle;
  logic       loaded;
  logic       take;
  logic [5:0] run_length_clamped;
  logic [7:0] idle_close_clamped;

  nf_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (config_toggle),
    .q     (config_toggle_core)
  );

  // Clamp to the legal ranges
  always_comb begin
    if (ring_run_length == 8'd0) begin
      run_length_clamped = 6'd1;
    end else if (ring_run_length > 8'(RUN_LENGTH)) begin
      run_length_clamped = 6'(RUN_LENGTH);
    end else begin
      run_length_clamped = ring_run_length[5:0];
    end
  end

  always_comb begin
    if (ring_idle_close == 8'd0) begin
      idle_close_clamped = 8'd1;
    end else begin
      idle_close_clamped = ring_idle_close;
    end
  end

  // A flip counts only once the synchronizer holds a value from after the reset.
  // Until the first load a flip counts only while the reload is requested, and
  // the ring keeps flipping while it sees the request, so a request that a short
  // core reset interrupted is still answered.
  assign take = (config_toggle_core != toggle_seen) && (loaded || reload_request);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle         <= 2'b00;
      toggle_seen    <= 1'b0;
      reload_request <= 1'b0;
      loaded         <= 1'b0;
    end else begin
      settle         <= {settle[0], 1'b1};
      toggle_seen    <= config_toggle_core;
      reload_request <= settle[1] && !loaded && !take;
      if (take) begin
        loaded <= 1'b1;
      end
    end
  end

  // Held values, read only after a flip
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_accept     <= 1'b0;
      cfg_run_length <= 6'(RUN_LENGTH);
      cfg_idle_close <= 8'(IDLE_CLOSE_INIT);
    end else if (take) begin
      cfg_accept     <= ring_enable;
      cfg_run_length <= run_length_clamped;
      cfg_idle_close <= idle_close_clamped;
    end
  end

endmodule
