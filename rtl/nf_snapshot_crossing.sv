// ============================================================================
// nf_snapshot_crossing.sv : counter snapshot into the ring domain
// ============================================================================
module nf_snapshot_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        snapshot_start,
  output logic        snapshot_complete,
  output logic [7:0]  snapshot_outstanding,
  output logic [31:0] snapshot_rays,
  output logic [31:0] snapshot_pairs,
  output logic [31:0] snapshot_requests,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [7:0]  outstanding,
  input  logic [31:0] ray_count,
  input  logic [31:0] pair_count,
  input  logic [31:0] request_count
);

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic snapshot_wanted;
  logic snapshot_request;
  logic snapshot_acknowledge;
  logic snapshot_acknowledge_ring;
  logic capture;
  logic ring_copy_enable;
  logic ring_copy_clk;

  nf_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_ring)
  );

  assign capture = snapshot_request && snapshot_acknowledge_ring;

  // Four-phase handshake: a request is raised only after the previous
  // acknowledge has fallen, and a write during a snapshot queues another one
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_wanted   <= 1'b0;
      snapshot_request  <= 1'b0;
      snapshot_complete <= 1'b0;
    end else begin
      if (snapshot_start) begin
        snapshot_wanted <= 1'b1;
      end else if (snapshot_wanted && !snapshot_request && !snapshot_acknowledge_ring) begin
        snapshot_wanted <= 1'b0;
      end

      if (snapshot_wanted && !snapshot_request && !snapshot_acknowledge_ring) begin
        snapshot_request <= 1'b1;
      end else if (capture) begin
        snapshot_request <= 1'b0;
      end

      if (snapshot_start) begin
        snapshot_complete <= 1'b0;
      end else if (capture && !snapshot_wanted) begin
        snapshot_complete <= 1'b1;
      end
    end
  end

  // Ring copy of the held values
  assign ring_copy_enable = capture || !ring_rst_n;

  nf_clock_gate u_ring_copy_gate (
    .clk       (ring_clk),
    .enable    (ring_copy_enable),
    .scan_en   (scan_en),
    .gated_clk (ring_copy_clk)
  );

  logic [7:0]  held_outstanding;
  logic [31:0] held_rays;
  logic [31:0] held_pairs;
  logic [31:0] held_requests;

  always_ff @(posedge ring_copy_clk) begin
    if (!ring_rst_n) begin
      snapshot_outstanding <= '0;
      snapshot_rays        <= '0;
      snapshot_pairs       <= '0;
      snapshot_requests    <= '0;
    end else begin
      snapshot_outstanding <= held_outstanding;
      snapshot_rays        <= held_rays;
      snapshot_pairs       <= held_pairs;
      snapshot_requests    <= held_requests;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic       snapshot_request_core;
  logic       take;
  logic       held_enable;
  logic       held_clk;
  logic [7:0] outstanding_seen;
  logic [7:0] outstanding_counted;

  nf_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_core)
  );

  assign take = snapshot_request_core && !snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_core;
    end
  end

  // The three counts follow their port transfers by two edges (the unit's
  // event register and the counters' own), so the outstanding count, which
  // changes at the transfer edge, is delayed by two edges as well: the four
  // held values then all belong to one edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      outstanding_seen    <= '0;
      outstanding_counted <= '0;
    end else begin
      outstanding_seen    <= outstanding;
      outstanding_counted <= outstanding_seen;
    end
  end

  // Held values, stable from the take until the next request
  assign held_enable = take || !core_rst_n;

  nf_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (held_enable),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!core_rst_n) begin
      held_outstanding <= '0;
      held_rays        <= '0;
      held_pairs       <= '0;
      held_requests    <= '0;
    end else begin
      held_outstanding <= outstanding_counted;
      held_rays        <= ray_count;
      held_pairs       <= pair_count;
      held_requests    <= request_count;
    end
  end

endmodule
