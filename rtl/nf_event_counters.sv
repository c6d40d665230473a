// ============================================================================
// nf_event_counters.sv : ray, pair and request event counters
// ============================================================================
module nf_event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ray_event,
  input  logic        pair_event,
  input  logic        request_event,
  output logic [31:0] ray_count,
  output logic [31:0] pair_count,
  output logic [31:0] request_count
);

  logic ray_seen;
  logic pair_seen;
  logic request_seen;

  // Event pulses are registered first, so that port handshakes only load one flop each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_seen     <= 1'b0;
      pair_seen    <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      ray_seen     <= ray_event;
      pair_seen    <= pair_event;
      request_seen <= request_event;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_count     <= '0;
      pair_count    <= '0;
      request_count <= '0;
    end else begin
      if (ray_seen) begin
        ray_count <= ray_count + 32'd1;
      end
      if (pair_seen) begin
        pair_count <= pair_count + 32'd1;
      end
      if (request_seen) begin
        request_count <= request_count + 32'd1;
      end
    end
  end

endmodule
