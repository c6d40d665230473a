// ============================================================================
// nf_match_queue.sv : match queue of issued rays with new line flags
// ============================================================================
module nf_match_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [63:0] write_ray,
  input  logic        write_new_line,
  output logic        full_next,
  input  logic        read,
  output logic [63:0] read_ray,
  output logic        read_new_line,
  output logic        nonempty
);

  localparam int DEPTH = 128;

  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic [7:0]       count;
  logic [7:0]       count_next;
  logic [DEPTH-1:0] new_line_flag;

  // ==========================================================================
  // Ray storage
  // ==========================================================================

  // A word is never read in the cycle it is written, because the count only
  // includes it from the next cycle on
  nf_match_ram u_ram (
    .clk           (clk),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (write_ray),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (read_ray)
  );

  // ==========================================================================
  // New line flags
  // ==========================================================================

  // The flag at the write pointer is written in every cycle with room, since
  // that entry is free until a write takes it. This keeps the late write
  // enable away from the 128 flag flops.
  always_ff @(posedge clk) begin
    if (!count[7]) begin
      new_line_flag[write_pointer] <= write_new_line;
    end
  end

  // Registered with the read so that it arrives with the ray
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_new_line <= 1'b0;
    end else if (read) begin
      read_new_line <= new_line_flag[read_pointer];
    end
  end

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  always_comb begin
    count_next = count;
    if (write && !read) begin
      count_next = count + 8'd1;
    end else if (!write && read) begin
      count_next = count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  assign full_next = count_next[7];
  assign nonempty  = count != 8'd0;

endmodule
