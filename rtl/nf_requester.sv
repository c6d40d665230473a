// ============================================================================
// nf_requester.sv : node requester, request queue, outstanding count
// ============================================================================
module nf_requester (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic [23:0] issue_address,
  output logic        issue_ready,
  input  logic        forget,
  input  logic        queue_full_next,
  output logic        queue_write,
  output logic        queue_new_line,
  output logic        req_valid,
  output logic [23:0] req_addr,
  input  logic        req_ready,
  input  logic        line_valid,
  output logic        requests_empty,
  output logic        request_event,
  output logic [7:0]  outstanding
);

  localparam int BUFFER_DEPTH = 3;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  logic        transfer;
  logic        new_line;
  logic        push;
  logic        pop;
  logic [23:0] previous_address;
  logic        previous_valid;

  logic        output_load;
  logic        output_enable;
  logic        output_clk;
  logic [23:0] output_next;
  logic        buffer_empty;
  logic        buffer_room;
  logic        push_to_output;
  logic        buffer_write;
  logic        buffer_read;
  logic [23:0] buffer_0;
  logic [23:0] buffer_1;
  logic [23:0] buffer_2;
  logic [23:0] buffer_at_head;
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        output_valid_next;

  // ==========================================================================
  // New line detection
  // ==========================================================================

  // A forget pulse counts as already taken effect, so a ray issued in the
  // same cycle is requested like the first ray after reset
  assign transfer = issue_valid & issue_ready;
  assign new_line = !previous_valid | forget | (issue_address != previous_address);
  assign push     = transfer & new_line;

  assign queue_write    = transfer;
  assign queue_new_line = new_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (transfer) begin
      previous_valid <= 1'b1;
    end else if (forget) begin
      previous_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      previous_address <= issue_address;
    end
  end

  // ==========================================================================
  // Request queue
  // ==========================================================================

  // The output register drives the port and three buffer entries stand
  // behind it. req_ready reaches only the output register's clock gate and
  // a few pointer flops, so the address path never waits for it.
  assign pop          = req_valid & req_ready;
  assign output_load  = pop | !req_valid;
  assign buffer_empty = buffer_count == 2'd0;

  assign push_to_output = push & output_load & buffer_empty;
  assign buffer_write   = push & !push_to_output;
  assign buffer_read    = output_load & !buffer_empty;

  always_comb begin
    case (buffer_head)
      2'd1:    buffer_at_head = buffer_1;
      2'd2:    buffer_at_head = buffer_2;
      default: buffer_at_head = buffer_0;
    endcase
  end

  assign output_next = buffer_empty ? issue_address : buffer_at_head;

  // The output register only ever loads from the buffer or a push, and the
  // buffer is empty whenever req_valid is low
  assign output_enable = pop | (!req_valid & push);

  nf_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_enable),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    req_addr <= output_next;
  end

  assign output_valid_next = output_load ? (!buffer_empty | push) : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= output_valid_next;
    end
  end

  // The tail entry is free whenever the buffer has room, so it takes the
  // issued address in every such cycle, and only the tail pointer waits for
  // the push and req_ready
  assign buffer_room = buffer_count != 2'(BUFFER_DEPTH);

  always_ff @(posedge clk) begin
    if (buffer_room && buffer_tail == 2'd0) begin
      buffer_0 <= issue_address;
    end
    if (buffer_room && buffer_tail == 2'd1) begin
      buffer_1 <= issue_address;
    end
    if (buffer_room && buffer_tail == 2'd2) begin
      buffer_2 <= issue_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_tail <= '0;
    end else if (buffer_write) begin
      buffer_tail <= next_entry(buffer_tail);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
    end else if (buffer_read) begin
      buffer_head <= next_entry(buffer_head);
    end
  end

  always_comb begin
    buffer_count_next = buffer_count;
    if (buffer_write && !buffer_read) begin
      buffer_count_next = buffer_count + 2'd1;
    end else if (!buffer_write && buffer_read) begin
      buffer_count_next = buffer_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  assign requests_empty = !req_valid;

  // ==========================================================================
  // Issue ready
  // ==========================================================================

  // Ready for the next cycle only when both queues can take one more ray
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ready <= 1'b0;
    end else begin
      issue_ready <= !(output_valid_next & (buffer_count_next == 2'(BUFFER_DEPTH))) & !queue_full_next;
    end
  end

  // ==========================================================================
  // Outstanding count and event
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (pop && !line_valid) begin
      outstanding <= outstanding + 8'd1;
    end else if (!pop && line_valid) begin
      outstanding <= outstanding - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_event <= 1'b0;
    end else begin
      request_event <= pop;
    end
  end

endmodule
