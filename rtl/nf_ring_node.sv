// ============================================================================
// nf_ring_node.sv : control ring node, frame decode and forwarding
// ============================================================================
module nf_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic       register_write,
  output logic [7:0] register_address,
  output logic [7:0] register_write_data,
  input  logic [7:0] register_read_data
);

  logic [2:0] byte_index;
  logic       write_command;
  logic       target;
  logic [7:0] forward_data;
  logic       hop_done;
  logic [6:0] hop_count;

  assign hop_done  = ring_in_data[7];
  assign hop_count = ring_in_data[6:0];

  // Byte position in the burst, held at 4 after the fourth byte
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_index <= 3'd0;
    end else if (!ring_in_valid) begin
      byte_index <= 3'd0;
    end else if (byte_index != 3'd4) begin
      byte_index <= byte_index + 3'd1;
    end
  end

  // Frame fields
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_command    <= 1'b0;
      target           <= 1'b0;
      register_address <= 8'h00;
    end else if (ring_in_valid) begin
      if (byte_index == 3'd0) begin
        write_command <= ring_in_data[7];
      end
      if (byte_index == 3'd1) begin
        target <= !hop_done && hop_count == 7'd0;
      end
      if (byte_index == 3'd2) begin
        register_address <= ring_in_data;
      end
    end
  end

  // Byte 1 carries done beside the hop count, because a target known only from
  // the hop count can no longer mark a byte that left the node before it
  always_comb begin
    forward_data = ring_in_data;
    if (byte_index == 3'd1 && !hop_done) begin
      if (hop_count == 7'd0) begin
        forward_data = 8'h80;
      end else begin
        forward_data = {1'b0, hop_count - 7'd1};
      end
    end
    if (byte_index == 3'd3 && target && !write_command) begin
      forward_data = register_read_data;
    end
  end

  // Frames arriving during reset are dropped
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= forward_data;
    end
  end

  // Write at the fourth byte
  assign register_write      = ring_in_valid && byte_index == 3'd3 && target && write_command;
  assign register_write_data = ring_in_data;

endmodule
