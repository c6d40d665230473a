// ============================================================================
// request_cap_logic.sv : ECO B cells between the ring and requester taps
// ============================================================================
module request_cap_logic (
  // ring side
  input  logic       ring_in_valid,
  input  logic [6:0] ring_in_data,
  input  logic       ring_reset,
  input  logic [2:0] byte_index_n,
  input  logic       target_n,
  input  logic       write_command_n,
  input  logic [7:0] address_n,
  input  logic [6:0] ring_cap_n,
  input  logic [6:0] ring_out_data_old,
  input  logic       toggle_n,
  input  logic       toggle_old,
  output logic [6:0] ring_cap_next,
  output logic [6:0] ring_out_data_next,
  output logic       toggle_next,

  // core side
  input  logic       core_reset,
  input  logic       toggle_core_n,
  input  logic       toggle_seen_n,
  input  logic       loaded_n,
  input  logic       reload_request_n,
  input  logic [6:0] core_cap_n,
  input  logic [7:0] outstanding_n,
  input  logic [1:0] buffer_count_n,
  input  logic       req_valid_n,
  input  logic       issue_ready_n,
  input  logic       issue_ready_old,
  output logic [6:0] core_cap_next,
  output logic       issue_ready_next
);

  logic       at_cap_address;
  logic       fourth_byte;
  logic       cap_write;
  logic       cap_read;
  logic       take;
  logic [8:0] requests_open;
  logic [7:0] outstanding;
  logic [1:0] buffer_count;
  logic [6:0] core_cap;

  // ==========================================================================
  // Ring register at 0x03
  // ==========================================================================

  assign at_cap_address = ~address_n == 8'h03;
  assign fourth_byte    = ~byte_index_n == 3'd3 && !target_n;
  assign cap_write      = ring_in_valid && fourth_byte && !write_command_n && at_cap_address;
  assign cap_read       = fourth_byte && write_command_n && at_cap_address;

  assign ring_cap_next      = ring_reset ? 7'd64 : (cap_write ? ring_in_data : ~ring_cap_n);
  assign ring_out_data_next = ring_out_data_old | ((cap_read && !ring_reset) ? ~ring_cap_n : 7'd0);

  // A write of the cap flips the configuration toggle like the other writes
  assign toggle_next = (cap_write && !ring_reset) ? toggle_n : toggle_old;

  // ==========================================================================
  // Core copy, loaded with the other configuration
  // ==========================================================================

  assign take       = (toggle_core_n != toggle_seen_n) && (!loaded_n || !reload_request_n);

  assign core_cap_next = core_reset ? 7'd64 : (take ? ~ring_cap_n : ~core_cap_n);

  // ==========================================================================
  // Open requests against the cap
  // ==========================================================================

  // Inverted before widening, since a widening cast would invert the new bits too
  assign outstanding      = ~outstanding_n;
  assign buffer_count     = ~buffer_count_n;
  assign core_cap         = ~core_cap_n;
  assign requests_open    = 9'(outstanding) + 9'(buffer_count) + 9'(!req_valid_n) + 9'(!issue_ready_n);
  assign issue_ready_next = issue_ready_old && requests_open < 9'(core_cap);

endmodule
