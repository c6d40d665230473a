// ============================================================================
// nf_intake.sv : ray skid buffer and idle close events
// ============================================================================
module nf_intake (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ray_valid,
  input  logic [63:0] ray_data,
  output logic        ray_ready,
  output logic        ray_event,

  input  logic        cfg_accept,
  input  logic [5:0]  cfg_run_length,
  input  logic [7:0]  cfg_idle_close,

  output logic        out_ray_valid,
  output logic [63:0] out_ray,
  output logic [5:0]  out_ray_length,
  output logic        out_ray_close,
  output logic        out_close_valid,
  input  logic        out_ray_take,
  input  logic        out_close_take,

  output logic        busy
);

  logic        transfer;
  logic        head_valid;
  logic [63:0] head_ray;
  logic [5:0]  head_length;
  logic        head_close;
  logic        spare_valid;
  logic [63:0] spare_ray;
  logic [5:0]  spare_length;
  logic        spare_close;
  logic        head_free;
  logic        head_from_spare;
  logic        head_from_port;
  logic        spare_from_port;
  logic        head_valid_next;
  logic        spare_valid_next;
  logic [7:0]  idle_count;
  logic        idle_match;
  logic        close_event;
  logic        close_done;
  logic        close_on_head;
  logic        close_on_spare;
  logic        close_alone;
  logic        close_pending;

  // ==========================================================================
  // Skid slots
  // ==========================================================================

  // The head slot feeds the run former straight from its flops. ray_ready
  // only rises when a slot would still be free for a ray in the next cycle.
  // Each slot keeps the RUN_LEN in force at the edge that accepted its ray,
  // so a run that starts with it has the length of its acceptance.
  assign transfer        = ray_valid & ray_ready;
  assign head_free       = !head_valid | out_ray_take;
  assign head_from_spare = head_free & spare_valid;
  assign head_from_port  = head_free & !spare_valid & transfer;
  assign spare_from_port = transfer & !head_from_port;

  assign head_valid_next  = !head_free | spare_valid | transfer;
  assign spare_valid_next = (spare_valid & !head_free) | spare_from_port;

  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      head_ray    <= spare_ray;
      head_length <= spare_length;
    end else if (head_from_port) begin
      head_ray    <= ray_data;
      head_length <= cfg_run_length;
    end
    if (spare_from_port) begin
      spare_ray    <= ray_data;
      spare_length <= cfg_run_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ray_ready   <= 1'b0;
      ray_event   <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      ray_ready   <= cfg_accept & !spare_valid_next;
      ray_event   <= transfer;
    end
  end

  assign out_ray_valid   = head_valid & !close_pending;
  assign out_ray         = head_ray;
  assign out_ray_length  = head_length;
  assign out_ray_close   = head_close;
  assign out_close_valid = close_pending;

  assign busy = head_valid;

  // ==========================================================================
  // Idle close
  // ==========================================================================

  // The event comes at the first edge at which at least IDLE_CLOSE edges
  // without a transfer have passed, so a count already past a lowered
  // IDLE_CLOSE closes at once. One event at most in each stretch.
  assign idle_match  = idle_count >= cfg_idle_close - 1'b1;
  assign close_event = !transfer & idle_match & !close_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      close_done <= 1'b0;
    end else if (transfer) begin
      idle_count <= '0;
      close_done <= 1'b0;
    end else begin
      if (idle_count != 8'hff) begin
        idle_count <= idle_count + 1'b1;
      end
      if (close_event) begin
        close_done <= 1'b1;
      end
    end
  end

  // The event follows the youngest ray left in the skid after this cycle, or
  // stands alone when the skid empties.
  assign close_on_spare = close_event & spare_valid & !head_free;
  assign close_on_head  = close_event & head_valid_next & !close_on_spare;
  assign close_alone    = close_event & !head_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_close    <= 1'b0;
      spare_close   <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (head_from_spare) begin
        head_close <= spare_close | close_on_head;
      end else if (head_from_port) begin
        head_close <= 1'b0;
      end else if (close_on_head) begin
        head_close <= 1'b1;
      end
      if (spare_from_port) begin
        spare_close <= 1'b0;
      end else if (close_on_spare) begin
        spare_close <= 1'b1;
      end
      if (close_alone) begin
        close_pending <= 1'b1;
      end else if (out_close_take) begin
        close_pending <= 1'b0;
      end
    end
  end

endmodule
