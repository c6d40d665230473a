// ============================================================================
// nf_ring_registers.sv : ring register file and read multiplexer
// ============================================================================
module nf_ring_registers #(
  parameter int RUN_LENGTH      = 32,
  parameter int IDLE_CLOSE_INIT = 16
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [7:0]  write_data,
  output logic [7:0]  read_data,

  output logic        enable,
  output logic [7:0]  run_length,
  output logic [7:0]  idle_close,
  output logic        config_written,

  output logic        snapshot_start,
  input  logic        snapshot_complete,
  input  logic [7:0]  snapshot_outstanding,
  input  logic [31:0] snapshot_rays,
  input  logic [31:0] snapshot_pairs,
  input  logic [31:0] snapshot_requests
);

  // Register map
  localparam logic [7:0] CONTROL     = 8'h00;
  localparam logic [7:0] RUN_LEN     = 8'h01;
  localparam logic [7:0] IDLE_CLOSE  = 8'h02;
  localparam logic [7:0] SNAPSHOT    = 8'h04;
  localparam logic [7:0] OUTSTANDING = 8'h05;
  localparam logic [5:0] RAY_COUNT   = 6'h02;
  localparam logic [5:0] PAIR_COUNT  = 6'h03;
  localparam logic [5:0] REQ_COUNT   = 6'h04;

  // Writes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable     <= 1'b1;
      run_length <= 8'(RUN_LENGTH);
      idle_close <= 8'(IDLE_CLOSE_INIT);
    end else if (write) begin
      case (address)
        CONTROL    : enable     <= write_data[0];
        RUN_LEN    : run_length <= write_data;
        IDLE_CLOSE : idle_close <= write_data;
        default    : ;
      endcase
    end
  end

  assign config_written = write && (address == CONTROL || address == RUN_LEN || address == IDLE_CLOSE);
  assign snapshot_start = write && (address == SNAPSHOT);

  // Reads, counters byte by byte with byte 0 at the lowest address
  always_comb begin
    read_data = 8'h00;
    case (address)
      CONTROL     : read_data = {7'd0, enable};
      RUN_LEN     : read_data = run_length;
      IDLE_CLOSE  : read_data = idle_close;
      SNAPSHOT    : read_data = {7'd0, snapshot_complete};
      OUTSTANDING : read_data = snapshot_outstanding;
      default     : begin
        case (address[7:2])
          RAY_COUNT  : read_data = snapshot_rays[8*address[1:0] +: 8];
          PAIR_COUNT : read_data = snapshot_pairs[8*address[1:0] +: 8];
          REQ_COUNT  : read_data = snapshot_requests[8*address[1:0] +: 8];
          default    : read_data = 8'h00;
        endcase
      end
    endcase
  end

endmodule
