// ============================================================================
// nf_bank.sv : pending bank controller with run length queue
// ============================================================================
module nf_bank #(
  parameter int BANK          = 0,
  parameter int RUN_LENGTH    = 32,
  parameter int DRAIN_BUFFERS = 2,
  parameter int RUNS          = 4,
  parameter int LENGTH_WIDTH  = $clog2(RUN_LENGTH + 1)
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              run_assign,
  input  logic [LENGTH_WIDTH-1:0]           run_length,
  output logic                              room,

  input  logic [DRAIN_BUFFERS-1:0]          drain_valid,
  input  logic [DRAIN_BUFFERS-1:0][2:0]     drain_bank,
  input  logic [DRAIN_BUFFERS-1:0][63:0]    drain_ray,

  input  logic                              prefetch_room,
  output logic                              read,
  output logic                              read_valid,
  output logic [63:0]                       read_data,
  output logic                              read_last,

  output logic                              busy
);

  localparam int QUEUE_WIDTH = $clog2(RUNS);

  logic [DRAIN_BUFFERS-1:0]               drain_match;
  logic [DRAIN_BUFFERS-1:0][63:0]         drain_selected;
  logic                                   write_request;
  logic [63:0]                            write_ray;
  logic                                   write;
  logic [7:0]                             write_pointer;
  logic [7:0]                             read_pointer;
  logic [8:0]                             stored;
  logic [8:0]                             stored_next;
  logic                                   stored_any;
  logic [8:0]                             reserved;
  logic [8:0]                             reserved_next;

  logic [RUNS-1:0][LENGTH_WIDTH-1:0]      queue_length;
  logic [QUEUE_WIDTH-1:0]                 queue_write;
  logic [QUEUE_WIDTH-1:0]                 queue_read;
  logic [QUEUE_WIDTH:0]                   queued;
  logic [QUEUE_WIDTH:0]                   queued_next;
  logic                                   space;
  logic                                   queue_room;
  logic [LENGTH_WIDTH-1:0]                read_left;
  logic                                   run_start;
  logic [LENGTH_WIDTH-1:0]                read_left_next;

  // ==========================================================================
  // Drain write select
  // ==========================================================================

  // Two drain buffers never hold runs for the same bank
  for (genvar d = 0; d < DRAIN_BUFFERS; d++) begin : g_drain
    assign drain_match[d]    = drain_valid[d] & (drain_bank[d] == 3'(BANK));
    assign drain_selected[d] = drain_match[d] ? drain_ray[d] : '0;
  end

  always_comb begin
    write_ray = '0;
    for (int d = 0; d < DRAIN_BUFFERS; d++) begin
      write_ray = write_ray | drain_selected[d];
    end
  end

  assign write_request = |drain_match;

  // ==========================================================================
  // Port
  // ==========================================================================

  // Prefetch reads win over drain writes
  assign read  = stored_any & prefetch_room;
  assign write = write_request & !read;

  nf_bank_ram u_ram (
    .clk        (clk),
    .read       (read),
    .write      (write),
    .address    (read ? read_pointer : write_pointer),
    .write_data (write_ray),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Pointers and space
  // ==========================================================================

  // Space is reserved for a whole run when the run is assigned, so a drain
  // buffer never waits for space.
  assign stored_next   = stored + 9'(write) - 9'(read);
  assign reserved_next = reserved + (run_assign ? 9'(run_length) : 9'd0) - 9'(read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      stored_any    <= 1'b0;
      reserved      <= '0;
      space         <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored     <= stored_next;
      stored_any <= stored_next != '0;
      reserved   <= reserved_next;
      space      <= reserved_next <= 9'(256 - RUN_LENGTH);
    end
  end

  assign busy = stored_any;
  assign room = space & queue_room;

  // ==========================================================================
  // Run lengths
  // ==========================================================================

  // Each read is tagged with the end of its run, so the merge knows when the
  // bank leaves the generation.
  always_ff @(posedge clk) begin
    if (run_assign) begin
      queue_length[queue_write] <= run_length;
    end
  end

  assign run_start      = read_left == '0;
  assign read_left_next = (run_start ? queue_length[queue_read] : read_left) - 1'b1;
  assign queued_next    = queued + (QUEUE_WIDTH + 1)'(run_assign) - (QUEUE_WIDTH + 1)'(read & run_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queued      <= '0;
      queue_room  <= 1'b0;
      read_left   <= '0;
      read_valid  <= 1'b0;
      read_last   <= 1'b0;
    end else begin
      queued      <= queued_next;
      queue_room  <= queued_next != (QUEUE_WIDTH + 1)'(RUNS);
      if (run_assign) begin
        queue_write <= queue_write + 1'b1;
      end
      if (read && run_start) begin
        queue_read <= queue_read + 1'b1;
      end
      if (read) begin
        read_left <= read_left_next;
      end
      read_valid <= read;
      read_last  <= read_left_next == '0;
    end
  end

endmodule
