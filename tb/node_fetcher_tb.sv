// ============================================================================
// node_fetcher_tb.sv : self-checking top-level testbench of the node fetcher
// ============================================================================
`timescale 1ns / 100fs

module node_fetcher_tb;

  // ==========================================================================
  // Figures of the specification
  // ==========================================================================
  localparam int CREDIT_CAP        = 8;
  localparam int L1_CREDIT_LATENCY = 8;
  localparam int LINE_SLOTS        = 64;
  localparam int LOAD_CYCLES       = 64;
  localparam int FORGET_CYCLES     = 8;
  localparam int LINE_TO_PAIR      = 5;
  localparam int FIRST_CREDIT      = 8;
  localparam int RUNS_PER_GEN      = 8;
  localparam int BANKS             = 8;
  localparam int RUN_LENGTH_LOW    = 16;
  localparam int RUN_LENGTH_HIGH   = 48;
  localparam int RUN_LENGTH_DEFAULT = 19;

  // The specification bounds no read-ahead of the pairing unit, so the slot
  // check lets this many freed lines hide behind pairs that have not left.
  localparam int READ_AHEAD        = 8;

  // The ray_ready flop and the sampling edge follow a configuration load
  localparam int LOAD_MARGIN       = 2;

  // ray_ready stays low through this edge of clk after the ring edge that
  // takes the data byte of an enabling CONTROL write. The crossing's
  // synchronizer holds it one edge longer, left as margin.
  localparam int ENABLE_HOLD       = 3;

  localparam int MAX_ERRORS        = 5;

  // Ring clock period, and the ring cycles of ring reset that must pass
  // before the core is released at power-up
  localparam realtime RING_PERIOD          = 10.0;
  localparam int      POWER_UP_RING_CYCLES = 4;

  // Rays of the sustained workload, rounded up to whole generations
  localparam int WORKLOAD_RAYS     = 12288;

  // The workload run repeats the workload after a core reset at this many
  // further seeds, the run's seed plus 1 to WORKLOAD_SEEDS, each with fewer rays
  localparam int WORKLOAD_SEEDS    = 8;
  localparam int SEED_RAYS         = 6144;

  // The L1 model answers this request after each core reset at its latency
  // bound, well before the 1,000th pair, so that the rate window of interface
  // section 5 opens at the 1,000th pair
  localparam int BOUND_REQUEST     = 64;

  // Pairs that the steady-state window must hold at the least
  localparam int WINDOW_LEAST      = 2000;

  // Listed miss (design review V-4): with six staging registers the workload
  // loses pairs in the steady state at these seeds, one each and two at
  // 15365. The rate_miss run fails on them until the line path changes.
  localparam int MISS_SEEDS [4]    = '{2787, 10806, 15365, 16966};

  // Default seed range of the rate scan, and the cycles allowed for start-up
  // and for each seed. A seed of the workload takes about 7,550 cycles.
  localparam int SCAN_FIRST_SEED   = 1;
  localparam int SCAN_LAST_SEED    = 400;
  localparam int SCAN_SEED_CYCLES  = 10000;

  // Directed burst cases of rate_burst, also a listed miss (design review
  // V-4 and V-5). The middle generation starts with BURST_ONES one-ray lines,
  // and the line after them is ready BURST_LATE cycles after its request, so
  // the lines behind it arrive as a burst. The rest of that generation's rays
  // go on BURST_HEAVY lines, or on the rest of its 2 x RUN_LENGTH lines where
  // that is 0.
  localparam int BURST_CASES                = 3;
  localparam int BURST_ONES  [BURST_CASES]  = '{10, 10, 8};
  localparam int BURST_LATE  [BURST_CASES]  = '{49, 49, 51};
  localparam int BURST_HEAVY [BURST_CASES]  = '{0, 8, 8};
  localparam int BURST_GENERATIONS          = 30;
  localparam int BURST_HIT_LATENCY          = 16;

  // Stretches of one-ray lines (rate_ones), a listed miss. Every fourth
  // generation opens with a stretch of one-ray lines and puts its other rays
  // on the rest of its 2 x RUN_LENGTH lines. The L1 has each line's data
  // ready a fixed latency after the request and sends it L1_CREDIT_LATENCY
  // cycles after the later of its credit and its data.
  localparam int ONES_CASES                 = 4;
  localparam int ONES_LATENCY [ONES_CASES]  = '{24, 42, 60, 78};
  localparam int ONES_RAYS                  = 7200;
  localparam int ONES_EVERY                 = 4;

  // Pending capacity with the pair output stalled (capacity), a listed miss
  localparam int CAPACITY_RAYS              = 3000;
  localparam int CAPACITY_STALL             = 8000;
  localparam int CAPACITY_LEAST             = 2048;

  // IDLE_CLOSE lowered below the running idle count (idle_lowered). The
  // write starts IDLE_WRITE_AFTER cycles after the last ray, so that the
  // core has the new value well before the old count runs out, and the ring
  // reset comes IDLE_RESET_AFTER cycles after it. The rays must have left
  // IDLE_EXIT_CYCLES after the write's window of LOAD_CYCLES.
  localparam int IDLE_RAYS                  = 8;
  localparam int IDLE_HIGH                  = 255;
  localparam int IDLE_LOW                   = 10;
  localparam int IDLE_WRITE_AFTER           = 80;
  localparam int IDLE_RESET_AFTER           = 40;
  localparam int IDLE_EXIT_CYCLES           = 100;

  // RUN_LEN changed while accepted rays wait in the intake (run_length_skid)
  localparam logic [23:0] SKID_ADDRESS      = 24'h07df16;
  localparam int SKID_OFFERED               = 400;
  localparam int SKID_QUIET                 = 150;
  localparam int SKID_NEW_LENGTH            = 9;
  localparam int SKID_AFTER_RAYS            = 3 * RUNS_PER_GEN * SKID_NEW_LENGTH;

  // Snapshots under traffic (snapshot_edge)
  localparam int SNAPSHOT_TAKES             = 8;
  localparam int SNAPSHOT_RAYS              = 8000;

  // Request classes of issued rays
  localparam int NEW  = 0;
  localparam int SAME = 1;
  localparam int FREE = 2;

  // Previous address after an empty fetcher
  localparam int KEEP   = 0;
  localparam int FORGET = 1;
  localparam int EITHER = 2;

  // Ray source items
  localparam int ITEM_RAY = 0;
  localparam int ITEM_GAP = 1;

  // Random streams
  localparam int SEQUENCE = 0;
  localparam int SOURCE   = 1;
  localparam int MEMORY   = 2;
  localparam int SINK     = 3;
  localparam int RING     = 4;

  // Ring registers
  localparam logic [7:0] CONTROL     = 8'h00;
  localparam logic [7:0] RUN_LEN     = 8'h01;
  localparam logic [7:0] IDLE_CLOSE  = 8'h02;
  localparam logic [7:0] RESERVED    = 8'h03;
  localparam logic [7:0] SNAPSHOT    = 8'h04;
  localparam logic [7:0] OUTSTANDING = 8'h05;
  localparam logic [7:0] RAY_COUNT   = 8'h08;
  localparam logic [7:0] PAIR_COUNT  = 8'h0C;
  localparam logic [7:0] REQ_COUNT   = 8'h10;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic          clk            = 1'b0;
  logic          rst_n          = 1'b0;
  logic          ring_clk       = 1'b0;
  logic          ring_rst_n     = 1'b0;
  logic          ray_valid      = 1'b0;
  logic [63:0]   ray_data       = '0;
  logic          ray_ready;
  logic          req_valid;
  logic [23:0]   req_addr;
  logic          req_ready      = 1'b0;
  logic          line_valid     = 1'b0;
  logic [1023:0] line_data      = '0;
  logic          line_credit;
  logic          pair_valid;
  logic [1087:0] pair_data;
  logic          pair_ready     = 1'b0;
  logic          ring_in_valid  = 1'b0;
  logic [7:0]    ring_in_data   = '0;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;
  logic          scan_en        = 1'b0;
  logic          test_mode      = 1'b0;
  logic [23:0]   scan_in        = '0;
  logic [23:0]   scan_out;

  node_fetcher dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ray_valid      (ray_valid),
    .ray_data       (ray_data),
    .ray_ready      (ray_ready),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_ready      (req_ready),
    .line_valid     (line_valid),
    .line_data      (line_data),
    .line_credit    (line_credit),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_ready     (pair_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  longint cycle      = 0;
  longint ring_cycle = 0;

  initial begin : core_clock
    real period_ns;
    int  period_ps;
    int  high_ps;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // The ring clock starts 0.4 ps off the picosecond grid of clk, so the two
  // never share an edge and both simulators order the domains alike.
  initial begin : ring_clock
    #3.3004;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Reset and test mode pins
  // ==========================================================================
  // The sequencer sets these, and module processes drive the pins. Verilator
  // does not update the design's continuous logic after a class task writes a
  // module variable until that logic's clock edge, so the test mode bypass of
  // the reset synchronizers would follow the pin one edge late there.
  logic rst_n_drive      = 1'b0;
  logic ring_rst_n_drive = 1'b0;
  logic test_mode_drive  = 1'b0;

  always @(rst_n_drive)      rst_n      <= rst_n_drive;
  always @(ring_rst_n_drive) ring_rst_n <= ring_rst_n_drive;
  always @(test_mode_drive)  test_mode  <= test_mode_drive;

  // ==========================================================================
  // Random numbers and node memory
  // ==========================================================================
  longint unsigned random_state [5];

  function automatic int unsigned next_random(int stream);
    longint unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic void seed_streams(int value);
    for (int stream = 0; stream < 5; stream++) begin
      random_state[stream] = {32'(mix32(32'(value) ^ 32'(stream * 977))), 32'(mix32(32'(stream) + 32'h1234567))} | 64'd1;
    end
  endfunction

  function automatic int random_below(int stream, int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(next_random(stream) % limit);
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + random_below(stream, high - low + 1);
  endfunction

  function automatic bit random_chance(int stream, int percent);
    return random_below(stream, 100) < percent;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  int memory_epoch [int];

  function automatic int epoch_of(logic [23:0] address);
    if (memory_epoch.exists(int'(address))) begin
      return memory_epoch[int'(address)];
    end
    return 0;
  endfunction

  function automatic logic [1023:0] node_line(logic [23:0] address, int epoch);
    logic [1023:0] line;
    for (int word = 0; word < 32; word++) begin
      line[word*32 +: 32] = mix32({address, 8'(word)} ^ (32'(epoch) * 32'h9e3779b9) ^ 32'h5bd1e995);
    end
    return line;
  endfunction

  function automatic logic [1023:0] junk_line(longint value);
    logic [1023:0] line;
    for (int word = 0; word < 32; word++) begin
      line[word*32 +: 32] = mix32(32'(value) ^ 32'(word * 7919));
    end
    return line;
  endfunction

  // ==========================================================================
  // Run control and failures
  // ==========================================================================
  string  test_name     = "workload";
  int     seed          = 1;
  int     error_count   = 0;
  longint cycle_limit   = 400000;
  bit     finished      = 1'b0;
  bit     abort         = 1'b0;
  string  phase         = "start-up";
  longint last_progress = 0;
  int     progress_frames = 0;
  int     back_to_back  = 0;
  bit     debug         = 1'b0;
  longint total_rays    = 0;
  longint total_pairs   = 0;
  longint total_requests = 0;
  longint total_lines   = 0;
  int     core_resets   = 0;
  int     ring_resets   = 0;
  int     ring_frames_done = 0;
  int     ring_done_count  = 0;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("SUMMARY test=%s seed=%0d cycles=%0d rays=%0d pairs=%0d requests=%0d lines=%0d generations=%0d core_resets=%0d ring_resets=%0d frames=%0d errors=%0d",
             test_name, seed, cycle, total_rays, total_pairs, total_requests, total_lines, generations_closed,
             core_resets, ring_resets, ring_frames_done, error_count);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, the first one above", test_name, error_count);
      $error("node_fetcher_tb: %s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  // ==========================================================================
  // Power-up reset order
  // ==========================================================================
  realtime ring_reset_fall = 0.0;
  realtime ring_reset_rise = 0.0;
  bit      core_released   = 1'b0;

  always @(posedge ring_rst_n) begin : ring_reset_rises
    ring_reset_rise = $realtime;
  end

  always @(negedge ring_rst_n) begin : ring_reset_falls
    ring_reset_fall = $realtime;
  end

  function automatic realtime ring_reset_low_time();
    return ring_rst_n ? ring_reset_rise - ring_reset_fall : $realtime - ring_reset_fall;
  endfunction

  // The bench's own start-up is checked here, because a core released too
  // early loads its copy from ring registers that are not yet reset.
  always @(posedge rst_n) begin : power_up_order
    if (!core_released) begin
      core_released = 1'b1;
      if (ring_reset_low_time() < POWER_UP_RING_CYCLES * RING_PERIOD) begin
        fail($sformatf("power-up: rst_n released after ring_rst_n was low for %0.3f ns, under %0d cycles of ring_clk",
                       ring_reset_low_time(), POWER_UP_RING_CYCLES));
        abort = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Knobs of the agents
  // ==========================================================================
  int     l1_latency_min        = 8;
  int     l1_latency_max        = 8;
  int     l1_miss_percent       = 0;
  int     l1_miss_every         = 0;
  int     l1_miss_latency       = 80;
  int     l1_credit_latency_min = 1;
  int     l1_credit_latency_max = 1;
  // Request number since the core reset that the L1 answers at its latency
  // bound, l1_latency_max plus l1_credit_latency_max; 0 for none
  int     l1_bound_request      = 0;
  // Directed latencies: every request's when l1_fixed_latency is 0 or more,
  // and l1_late_latency for request l1_late_request
  int     l1_fixed_latency      = -1;
  int     l1_late_request       = 0;
  int     l1_late_latency       = 0;
  // With l1_full_bound the bound takes L1_CREDIT_LATENCY in place of
  // l1_credit_latency_max, for an L1 that answers sooner than it must
  bit     l1_full_bound         = 1'b0;
  int     request_stall_percent = 0;
  longint request_stall_until   = 0;
  int     pair_stall_percent    = 0;
  longint pair_stall_until      = 0;
  int     source_gap_percent    = 0;
  int     source_gap_max        = 1;
  bit     source_hold           = 1'b0;

  // ==========================================================================
  // Ring register model
  // ==========================================================================
  // The bench cannot see the parameter, so it reads RUN_LEN after the first
  // reset and takes that as the design's RUN_LENGTH.
  int         run_length       = RUN_LENGTH_HIGH;
  bit         run_length_known = 1'b0;

  logic [7:0] shadow_control;
  logic [7:0] shadow_run_length;
  logic [7:0] shadow_idle_close;
  bit         snapshot_cleared;
  int         config_writes;

  function automatic void shadow_reset();
    shadow_control    = 8'h01;
    shadow_run_length = 8'(run_length);
    shadow_idle_close = 8'h10;
    snapshot_cleared  = 1'b1;
    config_writes     = 0;
  endfunction

  function automatic int effective_run_length(logic [7:0] value);
    if (value == 0) begin
      return 1;
    end
    if (int'(value) > run_length) begin
      return run_length;
    end
    return int'(value);
  endfunction

  function automatic int effective_idle_close(logic [7:0] value);
    return (value == 0) ? 1 : int'(value);
  endfunction

  // ==========================================================================
  // Reference model state
  // ==========================================================================
  typedef struct packed {
    logic [63:0] ray;
    int          bank;
  } held_ray_t;

  typedef struct packed {
    logic [63:0] ray;
    longint      ready_cycle;
    int          kind;
    int          request;
  } issued_ray_t;

  held_ray_t   open_run [$];
  int          open_run_limit;
  held_ray_t   open_generation [$];
  int          generation_runs;
  int          generation_start;
  issued_ray_t issued [$];
  longint      issued_base;
  longint      issued_end;
  bit          previous_valid;
  logic [23:0] previous_address;
  int          forget_mode;
  longint      pair_index;
  longint      scan_index;
  int          current_request;
  logic [23:0] request_address [$];
  int          request_epoch [$];
  longint      request_first [$];
  longint      line_arrival [$];
  longint      rays_accepted;
  longint      empty_since;
  int          idle_count;
  bit          idle_event_done;
  longint      last_ray_cycle;
  int          config_run_length;
  int          config_idle_close;
  longint      credits_granted;
  longint      freed_lines;
  bit          watch_active;
  longint      watch_pair;
  longint      watch_deadline;
  int          generations_closed = 0;
  bit          count_lines        = 1'b0;
  longint      counted_rays;
  longint      counted_lines;
  int          least_rays;
  int          least_lines;

  function automatic void config_from_shadow();
    config_run_length = effective_run_length(shadow_run_length);
    config_idle_close = effective_idle_close(shadow_idle_close);
  endfunction

  function automatic void reference_reset();
    open_run.delete();
    open_generation.delete();
    generation_runs   = 0;
    generation_start  = 0;
    issued.delete();
    issued_base       = 0;
    issued_end        = 0;
    previous_valid    = 1'b0;
    previous_address  = '0;
    forget_mode       = KEEP;
    pair_index        = 0;
    scan_index        = 0;
    current_request   = -1;
    request_address.delete();
    request_epoch.delete();
    request_first.delete();
    line_arrival.delete();
    rays_accepted     = 0;
    empty_since       = cycle;
    idle_count        = 0;
    idle_event_done   = 1'b1;
    credits_granted   = 0;
    freed_lines       = 0;
    watch_active      = 1'b0;
    config_from_shadow();
  endfunction

  // Issue order: lowest address first, then lowest bank, then arrival in run
  function automatic void push_issued(logic [63:0] ray);
    issued_ray_t entry;
    logic [23:0] address;
    address           = ray[23:0];
    entry.ray         = ray;
    entry.ready_cycle = cycle;
    entry.request     = -1;
    if (!previous_valid || forget_mode == FORGET || address != previous_address) begin
      entry.kind = NEW;
    end else if (forget_mode == EITHER) begin
      entry.kind = FREE;
    end else begin
      entry.kind = SAME;
    end
    forget_mode      = KEEP;
    previous_valid   = 1'b1;
    previous_address = address;
    issued.push_back(entry);
    issued_end++;
  endfunction

  function automatic void close_generation();
    int lines;
    lines = 0;
    foreach (open_generation[i]) begin
      if (i == 0 || open_generation[i].ray[23:0] != open_generation[i-1].ray[23:0]) begin
        lines++;
      end
      push_issued(open_generation[i].ray);
    end
    if (count_lines && lines > 0) begin
      counted_rays  += open_generation.size();
      counted_lines += lines;
      if (least_lines == 0 || open_generation.size() * least_lines < least_rays * lines) begin
        least_rays  = open_generation.size();
        least_lines = lines;
      end
    end
    open_generation.delete();
    generation_start = (generation_start + generation_runs) % BANKS;
    generation_runs  = 0;
    generations_closed++;
  endfunction

  function automatic void close_run();
    held_ray_t entry;
    int        bank;
    int        index;
    bank = (generation_start + generation_runs) % BANKS;
    foreach (open_run[i]) begin
      entry      = open_run[i];
      entry.bank = bank;
      index      = open_generation.size();
      while (index > 0 && (open_generation[index-1].ray[23:0] > entry.ray[23:0] ||
             (open_generation[index-1].ray[23:0] == entry.ray[23:0] && open_generation[index-1].bank > bank))) begin
        index--;
      end
      open_generation.insert(index, entry);
    end
    open_run.delete();
    generation_runs++;
    if (generation_runs == RUNS_PER_GEN) begin
      close_generation();
    end
  endfunction

  function automatic void accept_ray(logic [63:0] ray);
    held_ray_t entry;
    int        index;
    if (rays_accepted == pair_index && previous_valid) begin
      forget_mode = (cycle - empty_since > FORGET_CYCLES) ? FORGET : EITHER;
    end
    rays_accepted++;
    total_rays++;
    entry.ray  = ray;
    entry.bank = 0;
    if (open_run.size() == 0) begin
      open_run_limit = config_run_length;
    end
    index = open_run.size();
    while (index > 0 && open_run[index-1].ray[23:0] > ray[23:0]) begin
      index--;
    end
    open_run.insert(index, entry);
    if (open_run.size() >= open_run_limit) begin
      close_run();
    end
    idle_count      = 0;
    idle_event_done = 1'b0;
    last_ray_cycle  = cycle;
  endfunction

  function automatic void idle_edge();
    if (idle_event_done) begin
      return;
    end
    idle_count++;
    if (idle_count >= config_idle_close) begin
      idle_event_done = 1'b1;
      if (open_run.size() > 0) begin
        close_run();
      end
      if (generation_runs > 0) begin
        close_generation();
      end
    end
  endfunction

  // ==========================================================================
  // Request and pair checks
  // ==========================================================================
  function automatic void scan_same();
    while (scan_index < issued_end && issued[scan_index - issued_base].kind == SAME) begin
      issued[scan_index - issued_base].request = current_request;
      scan_index++;
    end
  endfunction

  function automatic void retire_issued();
    while (issued.size() > 0 && issued_base < pair_index && issued_base < scan_index) begin
      void'(issued.pop_front());
      issued_base++;
    end
  endfunction

  function automatic void check_request(logic [23:0] address);
    issued_ray_t entry;
    scan_same();
    if (scan_index >= issued_end) begin
      fail($sformatf("request for %06h, but no issued ray is waiting for a request", address));
      return;
    end
    entry = issued[scan_index - issued_base];
    if (entry.kind == FREE && entry.ray[23:0] != address) begin
      issued[scan_index - issued_base].request = current_request;
      scan_index++;
      scan_same();
      if (scan_index >= issued_end) begin
        fail($sformatf("request for %06h, but no issued ray is waiting for a request", address));
        return;
      end
      entry = issued[scan_index - issued_base];
    end
    if (entry.ray[23:0] != address) begin
      fail($sformatf("request %0d for %06h, expected %06h (ray %016h, issued ray %0d)",
                     request_address.size(), address, entry.ray[23:0], entry.ray, scan_index));
    end
    current_request = request_address.size();
    request_address.push_back(address);
    request_epoch.push_back(epoch_of(address));
    request_first.push_back(scan_index);
    issued[scan_index - issued_base].request = current_request;
    scan_index++;
    total_requests++;
  endfunction

  function automatic void check_pair(logic [1087:0] data);
    issued_ray_t   entry;
    logic [1023:0] line;
    scan_same();
    if (pair_index >= issued_end) begin
      fail($sformatf("pair %0d (ray %016h) with no issued ray predicted", pair_index, data[63:0]));
      return;
    end
    if (scan_index == pair_index && issued[pair_index - issued_base].kind == FREE) begin
      issued[pair_index - issued_base].request = current_request;
      scan_index++;
      scan_same();
    end
    entry = issued[pair_index - issued_base];
    if (scan_index <= pair_index || entry.request < 0) begin
      fail($sformatf("pair %0d (ray %016h) left before the request of ray %016h", pair_index, data[63:0], entry.ray));
    end else begin
      if (data[63:0] != entry.ray) begin
        fail($sformatf("pair %0d carries ray %016h, expected %016h", pair_index, data[63:0], entry.ray));
      end
      if (entry.request >= line_arrival.size()) begin
        fail($sformatf("pair %0d (ray %016h) left before line %0d arrived", pair_index, entry.ray, entry.request));
      end
      line = node_line(request_address[entry.request], request_epoch[entry.request]);
      if (data[1087:64] != line) begin
        fail($sformatf("pair %0d (ray %016h) carries the wrong line, expected that of request %0d (%06h epoch %0d)",
                       pair_index, entry.ray, entry.request, request_address[entry.request], request_epoch[entry.request]));
      end
      if (cycle <= entry.ready_cycle) begin
        fail($sformatf("pair %0d (ray %016h) left before its generation closed at cycle %0d", pair_index, entry.ray, entry.ready_cycle));
      end
      if (request_first[entry.request] == pair_index && entry.request > freed_lines) begin
        freed_lines = entry.request;
      end
    end
    if (watch_active && watch_pair == pair_index) begin
      watch_active = 1'b0;
    end
    pair_index++;
    total_pairs++;
    if (pair_index == rays_accepted) begin
      empty_since = cycle;
    end
    retire_issued();
  endfunction

  // ==========================================================================
  // Measurement of pair rates
  // ==========================================================================
  bit     measure_active = 1'b0;
  longint measure_cycles [$];

  // ==========================================================================
  // L1 model state
  // ==========================================================================
  typedef struct packed {
    logic [23:0] address;
    int          epoch;
    longint      ready_cycle;
    longint      request_cycle;
    bit          at_bound;
  } l1_request_t;

  l1_request_t l1_requests [$];
  longint      l1_credits [$];
  longint      l1_last_ready  = 0;
  longint      l1_last_send   = 0;
  longint      l1_send_cycle  = -1;
  longint      l1_number      = 0;

  // Steady state of interface section 5: the edge at which the line answered
  // at the bound arrived, and the lines after it that came later than the
  // bound, which only a late credit can cause
  longint      l1_bound_arrival   = -1;
  int          l1_over_bound      = 0;
  int          l1_latency_most    = 0;

  function automatic int l1_latency_bound();
    return l1_latency_max + (l1_full_bound ? L1_CREDIT_LATENCY : l1_credit_latency_max);
  endfunction

  function automatic void l1_reset();
    l1_requests.delete();
    l1_credits.delete();
    l1_last_ready = 0;
    l1_last_send  = 0;
    l1_send_cycle = -1;
    l1_number     = 0;
    l1_bound_arrival = -1;
    l1_over_bound    = 0;
    l1_latency_most  = 0;
  endfunction

  // ==========================================================================
  // Ray source state
  // ==========================================================================
  typedef struct packed {
    int          kind;
    logic [23:0] address;
    int          length;
    longint      not_before;
  } source_item_t;

  source_item_t source_items [$];
  bit           source_busy   = 1'b0;
  int           source_gap    = 0;
  longint       ray_serial    = 0;

  // ==========================================================================
  // Core domain monitor, reference and agents
  // ==========================================================================
  bit     core_sync1          = 1'b1;
  bit     core_sync2          = 1'b1;
  bit     core_started        = 1'b0;
  longint reset_end_cycle     = 0;
  longint reset_fall_cycle    = 0;
  longint credit_due          = -1;
  longint ready_due           = -1;
  longint ready_forbidden     = -1;
  longint ready_hold_from     = -1;
  int     ready_holds         = 0;
  longint config_write_cycle  = -1;
  bit     ring_in_reset_now   = 1'b1;
  bit     ready_held_by_ring  = 1'b0;
  bit     snapshot_window     = 1'b0;
  longint snapshot_low_outstanding;
  longint snapshot_high_outstanding;

  always @(posedge clk) begin : core_monitor
    bit     in_reset;
    bit     live;
    bit     ray_transfer;
    bit     request_transfer;
    bit     pair_transfer;
    bit     line_transfer;
    bit     credit_pulse;
    bit     reset_begins;
    bit     reset_ends;
    bit     drive_ray;
    int     latency;
    longint ready;
    logic [31:0] tag;
    source_item_t item;
    l1_request_t answered;

    cycle++;
    if (core_sync1 && !rst_n) begin
      reset_fall_cycle = cycle - 1;
    end

    // In test mode the pin resets the core at the edge that samples it
    if (test_mode) begin
      core_sync1 = rst_n;
    end
    in_reset         = !core_sync2;
    reset_begins     = core_sync2 && !core_sync1;
    reset_ends       = !core_sync2 && core_sync1;
    core_sync2       = core_sync1;
    core_sync1       = rst_n;
    live             = core_started && !in_reset;
    ray_transfer     = ray_valid && ray_ready === 1'b1;
    request_transfer = req_valid === 1'b1 && req_ready;
    pair_transfer    = pair_valid === 1'b1 && pair_ready;
    line_transfer    = line_valid;
    credit_pulse     = line_credit === 1'b1;

    // Watchdogs
    if (ray_transfer || pair_transfer || ring_done_count != progress_frames) begin
      last_progress   = cycle;
      progress_frames = ring_done_count;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %s ran past %0d cycles in phase '%s'", test_name, cycle_limit, phase));
      abort = 1'b1;
    end
    if (cycle - last_progress > 20000) begin
      fail($sformatf("watchdog: no transfer for 20000 cycles in phase '%s': %0d rays since reset, %0d pairs, %0d requests, %0d lines, %0d credits",
                     phase, rays_accepted, pair_index, request_address.size(), line_arrival.size(), credits_granted));
      abort = 1'b1;
    end
    if (abort || error_count >= MAX_ERRORS) begin
      finish_run();
    end

    // Ports held low in reset. In test mode the pin masks them directly, so
    // they are low already at the first edge that samples the pin low.
    if ((in_reset || (test_mode && !rst_n)) && cycle > 2) begin
      if (ray_ready !== 1'b0 || req_valid !== 1'b0 || pair_valid !== 1'b0 || line_credit !== 1'b0) begin
        fail($sformatf("in core reset, edge %0d after rst_n fell: ray_ready=%b req_valid=%b pair_valid=%b line_credit=%b, all must be low",
                       cycle - reset_fall_cycle, ray_ready, req_valid, pair_valid, line_credit));
      end
    end

    // Transfers out of reset
    if (live) begin
      if ($isunknown({ray_ready, req_valid, pair_valid, line_credit})) begin
        fail($sformatf("unknown control output: ray_ready=%b req_valid=%b pair_valid=%b line_credit=%b",
                       ray_ready, req_valid, pair_valid, line_credit));
      end
      if (request_transfer) begin
        if (debug) begin
          $display("DEBUG %0d request %06h", cycle, req_addr);
        end
        check_request(req_addr);
      end
      if (pair_transfer) begin
        if (debug) begin
          $display("DEBUG %0d pair %016h, %0d credits unused at the L1", cycle, pair_data[63:0], l1_credits.size());
        end
        check_pair(pair_data);
        if (measure_active) begin
          measure_cycles.push_back(cycle);
        end
      end
      if (watch_active && !pair_ready) begin
        watch_active = 1'b0;
      end
      if (watch_active && cycle >= watch_deadline) begin
        fail($sformatf("first pair of line %0d did not leave within %0d cycles of the line (pair %0d)",
                       line_arrival.size() - 1, LINE_TO_PAIR, watch_pair));
        watch_active = 1'b0;
      end
      if (line_transfer) begin
        if (debug) begin
          $display("DEBUG %0d line %0d", cycle, line_arrival.size());
        end
        if (line_arrival.size() >= request_address.size()) begin
          fail("line arrived with no request outstanding");
        end else begin
          line_arrival.push_back(cycle);
          total_lines++;
          if (pair_index == request_first[line_arrival.size() - 1]) begin
            watch_active   = 1'b1;
            watch_pair     = pair_index;
            watch_deadline = cycle + LINE_TO_PAIR;
          end
        end
      end
      if (credit_pulse) begin
        credits_granted++;
        credit_due = -1;
        if (credits_granted - freed_lines > LINE_SLOTS + READ_AHEAD) begin
          fail($sformatf("credit %0d granted with only %0d lines freed, over %0d slots", credits_granted, freed_lines, LINE_SLOTS));
        end
      end
      if (ray_transfer) begin
        if (!rst_n) begin
          // discarded by the coming reset
        end else begin
          if (debug) begin
            $display("DEBUG %0d ray %016h", cycle, ray_data);
          end
          accept_ray(ray_data);
        end
      end else if (rst_n) begin
        idle_edge();
      end
      if (ray_ready === 1'b1) begin
        ready_due = -1;
        if (ready_forbidden >= 0 && cycle >= ready_forbidden) begin
          fail("ray_ready high while CONTROL bit 0 is 0 in the core");
        end
      end
      if (ready_held_by_ring && ray_ready !== 1'b0) begin
        fail($sformatf("ray_ready rose %0d cycles after a core reset that ended inside the ring reset, before the ring reset ended",
                       cycle - reset_end_cycle));
        ready_held_by_ring = 1'b0;
      end
      if (ready_hold_from >= 0 && cycle <= ready_hold_from + ENABLE_HOLD && ray_ready !== 1'b0) begin
        fail($sformatf("ray_ready rose at edge %0d of clk after the ring edge that took the enabling CONTROL write, before edge %0d",
                       cycle - ready_hold_from, ENABLE_HOLD + 1));
        ready_hold_from = -1;
      end
      if (ready_due >= 0 && cycle > ready_due) begin
        fail($sformatf("ray_ready not high by cycle %0d after the configuration load", ready_due));
        ready_due = -1;
      end
      if (credit_due >= 0 && cycle > credit_due) begin
        fail($sformatf("no credit within %0d cycles after the core reset ended at cycle %0d", FIRST_CREDIT, reset_end_cycle));
        credit_due = -1;
      end
      if (snapshot_window) begin
        if (request_address.size() - line_arrival.size() < snapshot_low_outstanding) begin
          snapshot_low_outstanding = request_address.size() - line_arrival.size();
        end
        if (request_address.size() - line_arrival.size() > snapshot_high_outstanding) begin
          snapshot_high_outstanding = request_address.size() - line_arrival.size();
        end
      end
    end

    // Reset edges of the core
    if (reset_begins) begin
      core_resets += core_started ? 1 : 0;
      reference_reset();
    end
    if (reset_ends) begin
      core_started    = 1'b1;
      reset_end_cycle = cycle;
      reference_reset();
      credit_due      = cycle + FIRST_CREDIT;
      ready_held_by_ring = ring_in_reset_now;
      if (!shadow_control[0]) begin
        ready_forbidden = cycle;
        ready_due       = -1;
      end else if (!ring_in_reset_now) begin
        ready_due = cycle + LOAD_CYCLES + LOAD_MARGIN;
      end
    end

    // L1, reset by rst_n with the core
    if (!rst_n) begin
      l1_reset();
      line_valid <= 1'b0;
      line_data  <= junk_line(cycle);
    end else begin
      if (line_transfer) begin
        answered = l1_requests.pop_front();
        void'(l1_credits.pop_front());
        l1_send_cycle = -1;
        latency = int'(cycle - answered.request_cycle);
        if (l1_bound_request > 0) begin
          if (answered.at_bound) begin
            l1_bound_arrival = cycle;
            if (latency != l1_latency_bound()) begin
              fail($sformatf("the L1 model answered request %0d at the bound after %0d cycles, not %0d",
                             l1_bound_request, latency, l1_latency_bound()));
            end
          end else if (l1_bound_arrival >= 0) begin
            if (latency > l1_latency_most) begin
              l1_latency_most = latency;
            end
            if (latency > l1_latency_bound()) begin
              l1_over_bound++;
            end
          end
        end
      end
      if (credit_pulse && live) begin
        l1_credits.push_back(cycle);
      end
      if (l1_credits.size() > CREDIT_CAP) begin
        fail($sformatf("%0d credits unused at the L1, at most %0d allowed", l1_credits.size(), CREDIT_CAP));
      end
      if (request_transfer && live) begin
        l1_number++;
        latency = random_range(MEMORY, l1_latency_min, l1_latency_max);
        if ((l1_miss_every > 0 && l1_number % l1_miss_every == 1) || random_chance(MEMORY, l1_miss_percent)) begin
          latency = l1_miss_latency;
        end
        if (l1_fixed_latency >= 0) begin
          latency = l1_fixed_latency;
        end
        if (l1_number == l1_late_request) begin
          latency = l1_late_latency;
        end
        if (l1_number == l1_bound_request) begin
          latency = l1_latency_max;
        end
        ready = cycle + latency;
        if (ready <= l1_last_ready) begin
          ready = l1_last_ready + 1;
        end
        l1_last_ready = ready;
        l1_requests.push_back('{address: req_addr, epoch: epoch_of(req_addr), ready_cycle: ready,
                                request_cycle: cycle, at_bound: l1_number == l1_bound_request});
      end
      if (l1_send_cycle < 0 && l1_requests.size() > 0 && l1_credits.size() > 0) begin
        ready = (l1_credits[0] > l1_requests[0].ready_cycle) ? l1_credits[0] : l1_requests[0].ready_cycle;
        l1_send_cycle = ready + random_range(MEMORY, l1_credit_latency_min, l1_credit_latency_max);
        if (l1_requests[0].at_bound) begin
          l1_send_cycle = ready + (l1_full_bound ? L1_CREDIT_LATENCY : l1_credit_latency_max);
        end
        if (l1_send_cycle <= l1_last_send) begin
          l1_send_cycle = l1_last_send + 1;
        end
      end
      if (l1_send_cycle >= 0 && l1_send_cycle <= cycle + 1) begin
        line_valid   <= 1'b1;
        line_data    <= node_line(l1_requests[0].address, l1_requests[0].epoch);
        l1_last_send  = cycle + 1;
        l1_send_cycle = cycle + 1000000000;
      end else begin
        line_valid <= 1'b0;
        line_data  <= junk_line(cycle);
      end
    end
    if (cycle < request_stall_until) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !random_chance(MEMORY, request_stall_percent);
    end

    // Pair sink
    if (cycle < pair_stall_until) begin
      pair_ready <= 1'b0;
    end else begin
      pair_ready <= !random_chance(SINK, pair_stall_percent);
    end

    // Ray source
    if (ray_transfer) begin
      source_busy = 1'b0;
    end
    if (!source_busy) begin
      drive_ray = 1'b0;
      while (source_gap == 0 && source_items.size() > 0 && source_items[0].kind == ITEM_GAP && source_items[0].length == 0) begin
        void'(source_items.pop_front());
      end
      if (source_gap > 0) begin
        source_gap--;
      end else if (!source_hold && source_items.size() > 0) begin
        item = source_items[0];
        if (item.kind == ITEM_GAP) begin
          void'(source_items.pop_front());
          source_gap = item.length - 1;
        end else if (item.not_before <= cycle + 1) begin
          if (item.not_before == 0 && random_chance(SOURCE, source_gap_percent)) begin
            source_gap = random_range(SOURCE, 1, source_gap_max) - 1;
          end else begin
            void'(source_items.pop_front());
            drive_ray   = 1'b1;
            source_busy = 1'b1;
            ray_serial++;
            tag         = next_random(SOURCE);
            ray_valid  <= 1'b1;
            ray_data   <= {tag[19:0], ray_serial[19:0], item.address};
          end
        end
      end
      if (!drive_ray) begin
        ray_valid <= 1'b0;
        ray_data  <= {next_random(SOURCE), next_random(SOURCE)};
      end
    end
  end

  // ==========================================================================
  // Ring domain: driver, monitor and register model
  // ==========================================================================
  typedef struct packed {
    logic [63:0] bytes;
    int          length;
    longint      start_at;
    bit          dropped;
    bit          cut;
  } frame_t;

  frame_t      ring_queue [$];
  frame_t      ring_frame;
  bit          ring_busy          = 1'b0;
  bit          ring_sending       = 1'b0;
  int          ring_byte          = 0;
  longint      ring_last_byte     = 0;
  longint      ring_fourth_byte   = 0;
  logic [63:0] ring_observed      = '0;
  int          ring_observed_count = 0;
  logic [63:0] ring_result        = '0;
  bit          ring_sync1         = 1'b1;
  bit          ring_sync2         = 1'b1;
  bit          ring_started       = 1'b0;
  bit          ring_previous_in_valid = 1'b0;
  bit          ring_previous_in_reset = 1'b1;
  longint      ring_reset_end     = 0;

  // Register value for a read, when the model knows it
  function automatic bit register_known(logic [7:0] address, output logic [7:0] value);
    value = 8'h00;
    case (address)
      CONTROL:    value = {7'd0, shadow_control[0]};
      RUN_LEN:    begin
        value = shadow_run_length;
        return run_length_known;
      end
      IDLE_CLOSE: value = shadow_idle_close;
      8'h04, 8'h05, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11, 8'h12, 8'h13:
        return snapshot_cleared;
      default:    value = 8'h00;
    endcase
    return 1'b1;
  endfunction

  function automatic void ring_complete();
    logic [7:0] command;
    logic [7:0] hop;
    logic [7:0] address;
    logic [7:0] data;
    logic [7:0] value;
    logic [7:0] seen;
    logic [7:0] wanted;
    bit         target;
    bit         known;
    command = ring_frame.bytes[7:0];
    hop     = ring_frame.bytes[15:8];
    address = ring_frame.bytes[23:16];
    data    = ring_frame.bytes[31:24];
    ring_result = ring_observed;
    if (debug) begin
      $display("DEBUG %0d ring frame %016h of %0d bytes left as %016h", cycle, ring_frame.bytes, ring_frame.length, ring_observed);
    end
    ring_frames_done++;
    if (ring_frame.dropped) begin
      if (ring_observed_count != 0) begin
        fail("ring frame sent during the ring reset was passed on");
      end
      ring_done_count++;
      return;
    end

    // The bytes before a reset that cut the frame left, the rest were dropped
    if (ring_frame.cut) begin
      ring_done_count++;
      return;
    end
    if (ring_observed_count != ring_frame.length) begin
      fail($sformatf("ring frame of %0d bytes left as %0d bytes", ring_frame.length, ring_observed_count));
    end
    target = ring_frame.length >= 2 && hop == 8'h00;
    known  = register_known(address, value);
    for (int k = 0; k < ring_frame.length && k < 8; k++) begin
      seen   = ring_observed[8*k +: 8];
      wanted = ring_frame.bytes[8*k +: 8];
      if (k == 1 && target) begin
        wanted = 8'h80;
      end
      if (k == 1 && !hop[7] && hop != 8'h00) begin
        wanted = hop - 8'd1;
      end
      if (k == 3 && target && !command[7]) begin
        wanted = value;
        if (!known) begin
          continue;
        end
      end
      if (seen != wanted) begin
        fail($sformatf("ring frame %016h (%0d bytes): byte %0d left as %02h, expected %02h",
                       ring_frame.bytes, ring_frame.length, k, seen, wanted));
      end
    end

    // Register writes of complete frames
    if (target && command[7] && ring_frame.length >= 4) begin
      case (address)
        CONTROL: begin
          shadow_control = {7'd0, data[0]};
          config_writes++;
          if (!data[0]) begin
            ready_forbidden = cycle + LOAD_CYCLES + LOAD_MARGIN;
          end else begin
            ready_forbidden = -1;
          end
        end
        RUN_LEN: begin
          shadow_run_length = data;
          config_writes++;
        end
        IDLE_CLOSE: begin
          shadow_idle_close = data;
          config_writes++;
        end
        SNAPSHOT: begin
          snapshot_cleared = 1'b0;
        end
        default: begin
        end
      endcase
    end
    ring_done_count++;
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    bit in_reset;
    bit reset_begins;
    bit reset_ends;
    ring_cycle++;
    if (test_mode) begin
      ring_sync1 = ring_rst_n;
    end
    in_reset     = !ring_sync2;
    reset_begins = ring_sync2 && !ring_sync1;
    reset_ends   = !ring_sync2 && ring_sync1;
    ring_sync2   = ring_sync1;
    ring_sync1   = ring_rst_n;

    // Output check, one cycle after the input. A byte that would leave at the
    // first edge that samples the pin low in test mode is masked by the pin.
    if ((in_reset || (test_mode && !ring_rst_n)) && ring_cycle > 2) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high during the ring reset");
      end
    end else if (ring_started && !in_reset && !ring_previous_in_reset) begin
      if (ring_out_valid !== ring_previous_in_valid) begin
        fail($sformatf("ring_out_valid is %b one ring cycle after ring_in_valid was %b", ring_out_valid, ring_previous_in_valid));
      end
      if (ring_out_valid === 1'b1 && ring_busy && ring_observed_count < 8) begin
        ring_observed[8*ring_observed_count +: 8] = ring_out_data;
        ring_observed_count++;
      end
    end
    ring_previous_in_valid = ring_in_valid;
    ring_previous_in_reset = in_reset;

    if (reset_begins) begin
      ring_resets += ring_started ? 1 : 0;
      shadow_reset();
      if (ring_busy) begin
        ring_frame.cut = 1'b1;
      end
      ring_in_reset_now = 1'b1;
      ready_forbidden   = -1;
    end
    if (reset_ends) begin
      ring_started        = 1'b1;
      ring_reset_end      = ring_cycle;
      ring_in_reset_now   = 1'b0;
      ready_held_by_ring  = 1'b0;
      if (core_started && core_sync2 && ready_due < 0 && ray_ready !== 1'b1 && rays_accepted == pair_index) begin
        ready_due = cycle + LOAD_CYCLES + LOAD_MARGIN;
      end
    end

    // An enabling write may act as soon as its fourth byte is sampled, and
    // only after ENABLE_HOLD edges of clk. The hold is checked only where the
    // core's copy is settled at 0 and no other load is on its way.
    if (ring_busy && !ring_frame.dropped && ring_cycle == ring_fourth_byte && ring_frame.length >= 4
        && ring_frame.bytes[7:0] == 8'h80 && ring_frame.bytes[15:8] == 8'h00 && ring_frame.bytes[23:16] == CONTROL
        && ring_frame.bytes[24]) begin
      if (core_sync2 && ready_forbidden >= 0 && cycle >= ready_forbidden
          && cycle > reset_end_cycle + LOAD_CYCLES + LOAD_MARGIN
          && cycle > config_write_cycle + LOAD_CYCLES + LOAD_MARGIN) begin
        ready_hold_from = cycle;
        ready_holds++;
      end
      ready_forbidden = -1;
    end
    if (ring_busy && !ring_frame.dropped && ring_cycle == ring_fourth_byte && ring_frame.length >= 4
        && ring_frame.bytes[7:0] == 8'h80 && ring_frame.bytes[15:8] == 8'h00
        && ring_frame.bytes[23:16] inside {CONTROL, RUN_LEN, IDLE_CLOSE}) begin
      config_write_cycle = cycle;
    end

    // Frame completion
    if (ring_busy && !ring_sending && ring_cycle >= ring_last_byte + 2) begin
      ring_complete();
      ring_busy = 1'b0;
    end

    // Driver
    if (ring_sending) begin
      if (ring_byte < ring_frame.length) begin
        ring_in_valid <= 1'b1;
        ring_in_data  <= ring_frame.bytes[8*ring_byte +: 8];
        ring_byte++;
        if (ring_byte == ring_frame.length) begin
          ring_last_byte = ring_cycle + 1;
        end
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data  <= 8'(next_random(RING));
        ring_sending   = 1'b0;
      end
    end else if (!ring_busy && ring_queue.size() > 0 && ring_queue[0].start_at <= ring_cycle + 1) begin
      ring_frame          = ring_queue.pop_front();
      ring_frame.dropped  = !ring_rst_n || !ring_sync2;
      ring_busy           = 1'b1;
      ring_sending        = 1'b1;
      ring_observed       = '0;
      ring_observed_count = 0;
      ring_in_valid      <= 1'b1;
      ring_in_data       <= ring_frame.bytes[7:0];
      ring_byte           = 1;
      ring_fourth_byte    = ring_cycle + 4;
      if (ring_frame.length == 1) begin
        ring_last_byte = ring_cycle + 1;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 8'(next_random(RING));
    end
  end

  // ==========================================================================
  // Port counts of every edge during a snapshot
  // ==========================================================================
  // Taken at the falling edge, once the monitor has counted the transfers of
  // the rising edge before it
  typedef struct packed {
    longint rays;
    longint pairs;
    longint requests;
    longint outstanding;
  } edge_counts_t;

  bit           edge_history_on = 1'b0;
  edge_counts_t edge_history [$];

  always @(negedge clk) begin : edge_counts
    if (edge_history_on) begin
      edge_history.push_back('{rays: rays_accepted, pairs: pair_index, requests: longint'(request_address.size()),
                               outstanding: longint'(request_address.size() - line_arrival.size())});
    end
  end

  // ==========================================================================
  // Counter preload, RTL only
  // ==========================================================================
  // Sign-off builds the bench without NF_BENCH_DEPOSIT: its bench rules forbid
  // names inside the design, and neither a netlist nor the mutant check's flat
  // design has these registers. Build with +define+NF_BENCH_DEPOSIT and run
  // +test=counters by hand on the RTL (verification section 4).
`ifdef NF_BENCH_DEPOSIT
  // Nonblocking, as the counters' own writes, at a falling edge of clk
  task automatic deposit_counters(logic [31:0] rays, logic [31:0] pairs, logic [31:0] requests);
    dut.u_ring.u_counters.ray_count     <= rays;
    dut.u_ring.u_counters.pair_count    <= pairs;
    dut.u_ring.u_counters.request_count <= requests;
  endtask
`endif

  // ==========================================================================
  // Sequencer tasks
  // ==========================================================================
  // The tasks sit in a class, because Verilator inlines module tasks into
  // every caller and the build then takes minutes instead of seconds.
  class test_sequence;

    task wait_core(int count);
      repeat (count) @(negedge clk);
    endtask

    task wait_ring(int count);
      repeat (count) @(negedge ring_clk);
    endtask

    task offer_ray(logic [23:0] address);
      source_items.push_back('{kind: ITEM_RAY, address: address, length: 0, not_before: 0});
    endtask

    task offer_ray_at(logic [23:0] address, longint at);
      source_items.push_back('{kind: ITEM_RAY, address: address, length: 0, not_before: at});
    endtask

    task offer_gap(int length);
      source_items.push_back('{kind: ITEM_GAP, address: 24'd0, length: length, not_before: 0});
    endtask

    task wait_source_idle();
      while (source_items.size() > 0 || source_busy || source_gap > 0) begin
        @(negedge clk);
      end
    endtask

    task drain();
      wait_source_idle();
      while (!(rays_accepted == pair_index && open_run.size() == 0 && generation_runs == 0)) begin
        @(negedge clk);
      end
    endtask

    task pause_source();
      source_hold = 1'b1;
      while (source_busy || source_gap > 0) begin
        @(negedge clk);
      end
    endtask

    task resume_source();
      source_hold = 1'b0;
    endtask

    task ring_send(input logic [63:0] bytes, input int length, input longint start_at, output logic [63:0] result);
      int target;
      target = ring_done_count + 1;
      ring_queue.push_back('{bytes: bytes, length: length, start_at: start_at, dropped: 1'b0, cut: 1'b0});
      while (ring_done_count < target) begin
        @(negedge clk);
      end
      result = ring_result;
    endtask

    task ring_write(logic [7:0] address, logic [7:0] data);
      logic [63:0] result;
      ring_send({32'd0, data, address, 8'h00, 8'h80}, 4, 0, result);
    endtask

    task ring_read(input logic [7:0] address, output logic [7:0] data);
      logic [63:0] result;
      ring_send({32'd0, 8'h00, address, 8'h00, 8'h00}, 4, 0, result);
      data = result[31:24];
    endtask

    task ring_check(logic [7:0] address, logic [7:0] expected);
      logic [7:0] data;
      ring_read(address, data);
      if (data != expected) begin
        fail($sformatf("ring register %02h reads %02h, expected %02h", address, data, expected));
      end
    endtask

    // Old and new values are both legal near a change, so the source pauses
    // until the idle close event of the old count lies outside the window.
    task quiet_for_config();
      pause_source();
      while (cycle < last_ray_cycle + config_idle_close + LOAD_CYCLES + 8) begin
        @(negedge clk);
      end
    endtask

    task change_config(logic [7:0] address, logic [7:0] data);
      quiet_for_config();
      ring_write(address, data);
      wait_core(LOAD_CYCLES + 8);
      config_from_shadow();
      resume_source();
    endtask

    task core_reset(int low_cycles, int first_address);
      if (first_address >= 0) begin
        pause_source();
      end
      @(negedge clk);
      rst_n_drive = 1'b0;
      wait_core(3);
      if (first_address >= 0) begin
        source_items.delete();
        offer_ray(24'(first_address));
        resume_source();
      end
      wait_core(low_cycles - 3);
      rst_n_drive = 1'b1;
      while (!(core_sync2 && cycle > reset_end_cycle)) begin
        @(negedge clk);
      end
    endtask

    task ring_reset(int low_cycles, bit frame_inside, bit access_after);
      logic [63:0] result;
      $display("ring reset at cycle %0d after %0d configuration writes", cycle, config_writes);
      @(negedge ring_clk);
      ring_rst_n_drive = 1'b0;
      if (frame_inside) begin
        wait_ring(4);
        ring_send({32'd0, 8'h05, RUN_LEN, 8'h00, 8'h80}, 4, 0, result);
        wait_ring(2);
      end
      wait_ring(low_cycles);
      ring_rst_n_drive = 1'b1;
      if (access_after) begin
        // First byte sampled at the first ring edge after the reset ends
        ring_send({32'd0, 8'h00, RUN_LEN, 8'h00, 8'h00}, 4, ring_cycle + 3, result);
        if (ring_done_count > 0 && result[31:24] != shadow_run_length) begin
          fail($sformatf("RUN_LEN read in the first ring cycle after reset gives %02h, expected %02h", result[31:24], shadow_run_length));
        end
      end
      while (!(ring_sync2 && ring_cycle > ring_reset_end)) begin
        @(negedge clk);
      end
    endtask

    // In test mode the pins reset their domains without the synchronizers.
    // The ports are low while the pin is low, and the registers take the
    // reset at the first edge that samples it.
    task core_reset_direct(int low_cycles);
      @(negedge clk);
      test_mode_drive = 1'b1;
      wait_core(2);
      rst_n_drive = 1'b0;
      wait_core(low_cycles);
      rst_n_drive = 1'b1;
      wait_core(3);
      test_mode_drive = 1'b0;
    endtask

    task ring_reset_direct(int low_cycles);
      logic [63:0] result;
      $display("ring reset in test mode at cycle %0d", cycle);
      @(negedge ring_clk);
      test_mode_drive = 1'b1;
      fork
        ring_send({32'd0, 8'h00, IDLE_CLOSE, 8'h00, 8'h00}, 4, 0, result);
        begin
          while (!ring_sending) begin
            @(negedge ring_clk);
          end
          wait_ring(2);
          ring_rst_n_drive = 1'b0;
          wait_ring(low_cycles);
          ring_rst_n_drive = 1'b1;
        end
      join
      wait_ring(3);
      test_mode_drive = 1'b0;
    endtask

    // Each value of a snapshot that a core reset interrupts is the old count or
    // zero, and the next snapshot is exact
    // One 32-bit event counter, byte 0 first
    task counter_read(int counter, output logic [31:0] value);
      logic [7:0] data;
      for (int k = 0; k < 4; k++) begin
        ring_read(RAY_COUNT + 8'(4 * counter + k), data);
        value[8*k +: 8] = data;
      end
    endtask

    // SNAPSHOT is read until bit 0 shows the copy complete, 20 reads at most
    task snapshot_wait(output logic [7:0] data);
      int polls;
      polls = 0;
      do begin
        ring_read(SNAPSHOT, data);
        polls++;
      end while (!data[0] && polls < 20);
    endtask

    task snapshot_interrupted(int offset);
      logic [7:0]  data;
      logic [31:0] value;
      longint      old_counts [3];
      old_counts[0] = rays_accepted;
      old_counts[1] = pair_index;
      old_counts[2] = request_address.size();
      fork
        ring_write(SNAPSHOT, 8'h01);
        begin
          while (!(ring_busy && ring_cycle >= ring_fourth_byte)) begin
            @(negedge clk);
          end
          wait_core(offset);
          core_reset(4 + offset % 3, -1);
        end
      join
      snapshot_wait(data);
      if (!data[0]) begin
        fail($sformatf("SNAPSHOT bit 0 never read 1 after a snapshot that a core reset %0d cycles after the write interrupted", offset));
      end
      ring_read(OUTSTANDING, data);
      if (data != 8'h00) begin
        fail($sformatf("interrupted snapshot: OUTSTANDING reads %02h on a quiet fetcher", data));
      end
      for (int counter = 0; counter < 3; counter++) begin
        counter_read(counter, value);
        if (value != 32'd0 && value != 32'(old_counts[counter])) begin
          fail($sformatf("interrupted snapshot: counter %02h reads %0d, neither %0d nor 0", RAY_COUNT + 8'(4 * counter), value, old_counts[counter]));
        end
      end
      snapshot_check(1'b1);
    endtask

    // A snapshot asked for while the core is held in reset stays incomplete
    // until the core has left reset and copied its cleared counters
    task snapshot_in_reset();
      logic [7:0]  data;
      logic [31:0] value;
      longint      expected [3];
      fork
        core_reset(400, -1);
        begin
          while (core_sync2) begin
            @(negedge clk);
          end
          ring_write(SNAPSHOT, 8'h01);
          ring_read(SNAPSHOT, data);
          if (core_sync2) begin
            fail("core left reset before the SNAPSHOT read that should find it in reset");
          end else if (data[0] !== 1'b0) begin
            fail($sformatf("SNAPSHOT reads %02h while the core is in reset, bit 0 must stay 0", data));
          end
        end
      join

      snapshot_wait(data);
      if (!data[0]) begin
        fail("SNAPSHOT bit 0 never read 1 after the core left reset");
        return;
      end
      expected[0] = rays_accepted;
      expected[1] = pair_index;
      expected[2] = request_address.size();
      ring_read(OUTSTANDING, data);
      if (data != 8'(request_address.size() - line_arrival.size())) begin
        fail($sformatf("snapshot asked for in reset: OUTSTANDING reads %02h on a quiet fetcher", data));
      end
      for (int counter = 0; counter < 3; counter++) begin
        counter_read(counter, value);
        if (value != 32'(expected[counter])) begin
          fail($sformatf("snapshot asked for in reset: counter %02h reads %0d, expected %0d",
                         RAY_COUNT + 8'(4 * counter), value, expected[counter]));
        end
      end
    endtask

    // A core reset that ends inside a ring reset, with rays waiting at the
    // intake. The ring reset outlasts the core's by more than a load, so an
    // early load cannot hide in the window.
    task core_reset_in_ring_reset();
      longint ring_end;
      longint accepted;
      $display("core reset inside a ring reset at cycle %0d", cycle);
      @(negedge ring_clk);
      ring_rst_n_drive = 1'b0;
      wait_ring(2);
      core_reset(6, -1);
      if (!ring_in_reset_now) begin
        fail("the core reset ended after the ring reset that should hold it");
      end
      wait_ring(8);
      ring_rst_n_drive = 1'b1;
      while (!(ring_sync2 && ring_cycle > ring_reset_end)) begin
        @(negedge clk);
      end

      // Reset values in force, so the intake opens within a load
      ring_end = cycle;
      while (ray_ready !== 1'b1 && cycle <= ring_end + LOAD_CYCLES + LOAD_MARGIN) begin
        @(negedge clk);
      end
      if (ray_ready !== 1'b1) begin
        fail($sformatf("ray_ready still low %0d cycles after the ring reset that followed a core reset ended",
                       LOAD_CYCLES + LOAD_MARGIN));
      end
      accepted = rays_accepted;
      wait_core(40);
      if (rays_accepted == accepted) begin
        fail("no ray accepted after a core reset that ended inside a ring reset");
      end
      config_from_shadow();
    endtask

    task ring_reset_quiet(bit frame_inside);
      quiet_for_config();
      ring_reset(6, frame_inside, 1'b1);
      wait_core(LOAD_CYCLES + 8);
      config_from_shadow();
      resume_source();
    endtask

    task start_up(bit ring_first);
      rst_n_drive      = 1'b0;
      ring_rst_n_drive = 1'b0;
      shadow_reset();
      config_from_shadow();
      wait_core(8);
      while (ring_reset_low_time() < POWER_UP_RING_CYCLES * RING_PERIOD) begin
        @(negedge clk);
      end

      // Both orders keep the cycle at which traffic starts, on which the
      // random streams and so the recorded rates depend.
      if (ring_first) begin
        wait_ring(2);
        ring_rst_n_drive = 1'b1;
        wait_ring(2);
        @(negedge clk);
        rst_n_drive = 1'b1;
      end else begin
        rst_n_drive = 1'b1;
        @(negedge ring_clk);
        ring_rst_n_drive = 1'b1;
        wait_ring(3);
        if (ready_due < 0) begin
          ready_due = cycle + LOAD_CYCLES + LOAD_MARGIN;
        end
      end
      while (!(core_started && ring_started && ray_ready === 1'b1)) begin
        @(negedge clk);
        if (cycle > 2000) begin
          fail("ray_ready never rose after the start-up resets");
          abort = 1'b1;
        end
      end
      learn_run_length();
    endtask

    task learn_run_length();
      logic [7:0] data;
      ring_read(RUN_LEN, data);
      if ($isunknown(data) || int'(data) < RUN_LENGTH_LOW || int'(data) > RUN_LENGTH_HIGH) begin
        fail($sformatf("RUN_LEN reads %02h after reset, outside the legal RUN_LENGTH of %0d to %0d",
                       data, RUN_LENGTH_LOW, RUN_LENGTH_HIGH));
        abort = 1'b1;
        return;
      end
      run_length        = int'(data);
      run_length_known  = 1'b1;
      shadow_run_length = data;
      config_from_shadow();
      $display("FIGURE run_length %0d", run_length);
    endtask

    // Whole generations of full runs, at least the given number of rays
    function int generation_rays(int rays);
      int generation;
      generation = RUNS_PER_GEN * run_length;
      return ((rays + generation - 1) / generation) * generation;
    endfunction

    task count_lines_start();
      count_lines   = 1'b1;
      counted_rays  = 0;
      counted_lines = 0;
      least_rays    = 0;
      least_lines   = 0;
    endtask

    // Rays per line within each generation, over all and at the least,
    // printed as figures or, for the workload's further seeds and the burst
    // cases, as plain lines that start with head
    task count_lines_stop(string head = "FIGURE");
      count_lines = 1'b0;
      if (counted_lines == 0) begin
        fail("no generation was counted for the rays per line");
        return;
      end
      $display("%s rays_per_line %0d.%03d", head, counted_rays / counted_lines, ((counted_rays * 1000) / counted_lines) % 1000);
      $display("%s least_rays_per_line %0d.%03d", head, least_rays / least_lines, ((least_rays * 1000) / least_lines) % 1000);
      if (least_rays < 4 * least_lines) begin
        fail($sformatf("a workload generation holds %0d rays over %0d lines, under four a line", least_rays, least_lines));
      end
    endtask

    task measure_start();
      measure_cycles.delete();
      measure_active = 1'b1;
    endtask

    // Pairs over cycles from the 1,000th pair to the 1,000th before the last,
    // both counted inclusively, truncated to six decimals.
    task measure_stop(string name, bit must_be_one);
      longint count;
      longint pairs;
      longint cycles;
      longint micro;
      measure_active = 1'b0;
      count = measure_cycles.size();
      if (count < 2001) begin
        fail($sformatf("%s: only %0d pairs, too few for the rate", name, count));
        return;
      end
      pairs  = (count - 1000) - 1000 + 1;
      cycles = measure_cycles[count - 1001] - measure_cycles[999] + 1;
      micro  = (pairs * 1000000) / cycles;
      $display("FIGURE %s %0d.%06d", name, micro / 1000000, micro % 1000000);
      if (must_be_one && pairs != cycles) begin
        fail($sformatf("%s is %0d pairs in %0d cycles, the specification asks for one pair per cycle", name, pairs, cycles));
      end
    endtask

    // Last measured steady-state rate. While rate_scanning is set, a lost
    // pair is printed and left to the scan or the listed-miss run to count,
    // so that the error limit cannot end the run early.
    bit     rate_scanning = 1'b0;
    bit     rate_measured = 1'b0;
    longint rate_lost     = 0;
    longint rate_micro    = 0;

    // Sustained rate of interface section 5 (Throughput): pairs over cycles
    // from the 1,000th pair, or from the first pair after the arrival of the
    // line that the L1 model answered at its latency bound if that is later,
    // to the 1,000th pair before the last, both counted, truncated to six
    // decimals. It must be one pair per cycle; the first lost cycle is named
    // for the trace. The label names the seed or case in the RATE lines.
    task steady_rate(string label, bit figure);
      longint count;
      longint first;
      longint last;
      longint pairs;
      longint cycles;
      longint micro;
      longint gap_at;
      string  message;
      measure_active = 1'b0;
      rate_measured  = 1'b0;
      count = measure_cycles.size();
      if (l1_bound_arrival < 0) begin
        fail($sformatf("pair_rate at %s: the L1 model never answered request %0d at its latency bound, so the rate window never opened",
                       label, l1_bound_request));
        return;
      end
      first = 999;
      while (first < count && measure_cycles[first] <= l1_bound_arrival) begin
        first++;
      end
      last = count - 1001;
      if (last - first + 1 < WINDOW_LEAST) begin
        fail($sformatf("pair_rate at %s: the window holds %0d pairs, under %0d", label, last - first + 1, WINDOW_LEAST));
        return;
      end
      pairs  = last - first + 1;
      cycles = measure_cycles[last] - measure_cycles[first] + 1;
      micro  = (pairs * 1000000) / cycles;
      rate_measured = 1'b1;
      rate_lost     = cycles - pairs;
      rate_micro    = micro;
      if (figure) begin
        $display("FIGURE pair_rate %0d.%06d", micro / 1000000, micro % 1000000);
      end
      $display("RATE %s pair_rate %0d.%06d: pairs %0d to %0d of %0d in %0d cycles; the line at the bound of %0d cycles arrived at cycle %0d, later lines took at most %0d cycles, %0d over the bound",
               label, micro / 1000000, micro % 1000000, first, last, count, cycles, l1_latency_bound(), l1_bound_arrival,
               l1_latency_most, l1_over_bound);
      if (pairs != cycles) begin
        gap_at = first;
        while (gap_at < last && measure_cycles[gap_at + 1] == measure_cycles[gap_at] + 1) begin
          gap_at++;
        end
        message = $sformatf("pair_rate at %s is %0d.%06d, below 1.000 in the steady state of interface section 5: %0d pairs in %0d cycles, the first lost cycle after pair %0d at cycle %0d",
                            label, micro / 1000000, micro % 1000000, pairs, cycles, gap_at, measure_cycles[gap_at]);
        if (rate_scanning) begin
          $display("RATE LOSS %s", message);
        end else begin
          fail(message);
        end
      end
    endtask

    function int measured_micro();
      longint count;
      longint pairs;
      longint cycles;
      count = measure_cycles.size();
      if (count < 2001) begin
        return 0;
      end
      pairs  = (count - 1000) - 1000 + 1;
      cycles = measure_cycles[count - 1001] - measure_cycles[999] + 1;
      return int'((pairs * 1000000) / cycles);
    endfunction

    task snapshot_check(bit exact);
      logic [7:0]  data;
      logic [31:0] rays;
      logic [31:0] pairs;
      logic [31:0] requests;
      logic [7:0]  outstanding;
      longint      low_rays;
      longint      low_pairs;
      longint      low_requests;
      low_rays     = rays_accepted;
      low_pairs    = pair_index;
      low_requests = request_address.size();
      snapshot_low_outstanding  = request_address.size() - line_arrival.size();
      snapshot_high_outstanding = snapshot_low_outstanding;
      snapshot_window = 1'b1;
      ring_write(SNAPSHOT, 8'h01);
      snapshot_wait(data);
      snapshot_window = 1'b0;
      if (!data[0]) begin
        fail("SNAPSHOT bit 0 never read 1 after a write");
        return;
      end
      ring_read(OUTSTANDING, outstanding);
      for (int k = 0; k < 4; k++) begin
        ring_read(RAY_COUNT + 8'(k), data);
        rays[8*k +: 8] = data;
        ring_read(PAIR_COUNT + 8'(k), data);
        pairs[8*k +: 8] = data;
        ring_read(REQ_COUNT + 8'(k), data);
        requests[8*k +: 8] = data;
      end
      if (exact) begin
        if (rays != 32'(rays_accepted) || pairs != 32'(pair_index) || requests != 32'(request_address.size())
            || outstanding != 8'(request_address.size() - line_arrival.size())) begin
          fail($sformatf("snapshot rays=%0d pairs=%0d requests=%0d outstanding=%0d, expected %0d %0d %0d %0d",
                         rays, pairs, requests, outstanding, rays_accepted, pair_index, request_address.size(),
                         request_address.size() - line_arrival.size()));
        end
      end else begin
        if (rays < 32'(low_rays) || rays > 32'(rays_accepted) || pairs < 32'(low_pairs) || pairs > 32'(pair_index)
            || requests < 32'(low_requests) || requests > 32'(request_address.size())
            || outstanding < 8'(snapshot_low_outstanding) || outstanding > 8'(snapshot_high_outstanding)) begin
          fail($sformatf("snapshot rays=%0d pairs=%0d requests=%0d outstanding=%0d outside the counts seen during it",
                         rays, pairs, requests, outstanding));
        end
      end
    endtask

    // ==========================================================================
    // Address patterns
    // ==========================================================================
    // Each group of rays draws from a pool of its own lines
    task offer_pool(int count, int lines, int group);
      logic [23:0] pool [$];
      for (int i = 0; i < count; i++) begin
        if (i % group == 0) begin
          pool.delete();
          for (int k = 0; k < lines; k++) begin
            pool.push_back(24'(next_random(SEQUENCE)));
          end
        end
        offer_ray(pool[random_below(SEQUENCE, lines)]);
      end
    endtask

    // Exactly four rays a line, in a random order within each group of a
    // multiple of four rays
    task offer_shuffled(int count, int group);
      logic [23:0] order [$];
      logic [23:0] base;
      int          pick;
      for (int i = 0; i < count; i += group) begin
        order.delete();
        base = 24'(next_random(SEQUENCE));
        for (int k = 0; k < group; k++) begin
          order.push_back(base + 24'(k / 4) * 24'd3);
        end
        while (order.size() > 0) begin
          pick = random_below(SEQUENCE, order.size());
          offer_ray(order[pick]);
          order.delete(pick);
        end
      end
    endtask

    task offer_sloped(int count, int per_line, logic [23:0] start, int step);
      for (int i = 0; i < count; i++) begin
        offer_ray(start + 24'((i / per_line) * step));
      end
    endtask

    task offer_single(int count);
      for (int i = 0; i < count; i++) begin
        offer_ray(24'(next_random(SEQUENCE)));
      end
    endtask

    task offer_narrow(int count, logic [23:0] base, int span);
      for (int i = 0; i < count; i++) begin
        offer_ray(base + 24'(random_below(SEQUENCE, span)));
      end
    endtask

    task l1_default();
      l1_latency_min        = 8;
      l1_latency_max        = 16;
      l1_miss_percent       = 0;
      l1_miss_every         = 0;
      l1_miss_latency       = 80;
      l1_credit_latency_min = 1;
      l1_credit_latency_max = L1_CREDIT_LATENCY;
    endtask

    task ports_open();
      request_stall_percent = 0;
      pair_stall_percent    = 0;
      source_gap_percent    = 0;
      request_stall_until   = 0;
      pair_stall_until      = 0;
    endtask

    task change_memory(logic [23:0] address);
      memory_epoch[int'(address)] = epoch_of(address) + 1;
    endtask

    // ==========================================================================
    // Tests
    // ==========================================================================
    // The run's seed gives FIGURE pair_rate; the further seeds follow a core
    // reset each, and every seed must read 1.000
    task test_workload();
      start_up(1'b1);
      workload_seed(seed, WORKLOAD_RAYS, 1'b1);
      for (int k = 1; k <= WORKLOAD_SEEDS; k++) begin
        workload_again(seed + k);
      end
    endtask

    // The workload at another seed after a core reset. The streams restart
    // at the first edge with ray_ready high, so that the outcome depends on
    // the seed alone and not on the run before it.
    task workload_again(int at_seed);
      core_reset(8, -1);
      while (ray_ready !== 1'b1) begin
        @(negedge clk);
      end
      seed_streams(at_seed);
      workload_seed(at_seed, SEED_RAYS, 1'b0);
    endtask

    task workload_seed(int at_seed, int rays, bit figure);
      l1_default();
      ports_open();
      l1_latency_min   = 16;
      l1_latency_max   = 48;
      l1_bound_request = BOUND_REQUEST;
      // A group is one generation, 8 runs of RUN_LENGTH rays over 2 x RUN_LENGTH lines
      measure_start();
      count_lines_start();
      offer_pool(generation_rays(rays), 2 * run_length, RUNS_PER_GEN * run_length);
      drain();
      count_lines_stop(figure ? "FIGURE" : "SEED");
      steady_rate($sformatf("seed=%0d", at_seed), figure);
      l1_bound_request = 0;
      wait_core(60);
      snapshot_check(1'b1);
    endtask

    task test_orders();
      start_up(1'b0);
      l1_latency_min = 16;
      l1_latency_max = 32;
      measure_start();
      offer_shuffled(generation_rays(4096), RUNS_PER_GEN * run_length);
      drain();
      measure_stop("random_rate", 1'b0);
      measure_start();
      offer_sloped(generation_rays(4096), 4, 24'h100000, 1);
      drain();
      measure_stop("ascending_rate", 1'b0);
      measure_start();
      offer_sloped(generation_rays(4096), 4, 24'hF00000, -1);
      drain();
      measure_stop("descending_rate", 1'b0);
      measure_start();
      offer_single(3072);
      drain();
      measure_stop("single_ray_rate", 1'b0);
      l1_latency_min  = 8;
      l1_latency_max  = 8;
      l1_miss_every   = 32;
      l1_miss_latency = 90;
      measure_start();
      offer_pool(generation_rays(4096), 2 * run_length, RUNS_PER_GEN * run_length);
      drain();
      measure_stop("miss_burst_rate", 1'b0);
    endtask

    // Listed miss of design review V-4: the seeds that lose pairs with six
    // staging registers, each from a core reset as in the scan. The run
    // fails until the line path changes.
    task test_rate_miss();
      int     with_loss;
      longint lost;
      start_up(1'b0);
      rate_scanning = 1'b1;
      with_loss     = 0;
      lost          = 0;
      foreach (MISS_SEEDS[index]) begin
        $display("listed miss: the workload at seed %0d", MISS_SEEDS[index]);
        workload_again(MISS_SEEDS[index]);
        if (rate_measured && rate_lost > 0) begin
          with_loss++;
          lost += rate_lost;
        end
      end
      rate_scanning = 1'b0;

      // Summary
      $display("RATE MISS seeds=%0d with_loss=%0d lost_pairs=%0d", $size(MISS_SEEDS), with_loss, lost);
      if (lost > 0) begin
        fail($sformatf("rate_miss: %0d of %0d listed seeds lost %0d pairs in the steady state of interface section 5 (listed miss, design review V-4)",
                       with_loss, $size(MISS_SEEDS), lost));
      end
    endtask

    // The workload at every seed from +seed_first to +seed_last, each after a
    // core reset. A seed that loses pairs is counted and the scan goes on, and
    // the run fails once at the end.
    task test_rate_scan();
      int     first_seed;
      int     last_seed;
      int     seeds_run;
      int     loss_seeds [$];
      string  loss_list;
      longint lost;
      longint worst_micro;
      int     worst_seed;
      first_seed = SCAN_FIRST_SEED;
      last_seed  = SCAN_LAST_SEED;
      void'($value$plusargs("seed_first=%d", first_seed));
      void'($value$plusargs("seed_last=%d", last_seed));
      if (last_seed < first_seed) begin
        fail($sformatf("rate_scan: no seed from %0d to %0d", first_seed, last_seed));
        return;
      end
      cycle_limit = cycle + longint'(last_seed - first_seed + 2) * SCAN_SEED_CYCLES;

      start_up(1'b0);
      rate_scanning = 1'b1;
      seeds_run     = 0;
      lost          = 0;
      worst_micro   = 0;
      worst_seed    = -1;
      for (int at_seed = first_seed; at_seed <= last_seed; at_seed++) begin
        workload_again(at_seed);
        seeds_run++;
        if (rate_measured) begin
          if (rate_lost > 0) begin
            loss_seeds.push_back(at_seed);
            lost += rate_lost;
          end
          if (worst_seed < 0 || rate_micro < worst_micro) begin
            worst_micro = rate_micro;
            worst_seed  = at_seed;
          end
        end
      end
      rate_scanning = 1'b0;

      // Summary
      $display("RATE SCAN seeds %0d to %0d: run=%0d with_loss=%0d lost_pairs=%0d worst_rate=%0d.%06d worst_seed=%0d",
               first_seed, last_seed, seeds_run, loss_seeds.size(), lost, worst_micro / 1000000, worst_micro % 1000000,
               worst_seed);
      if (loss_seeds.size() > 0) begin
        loss_list = "";
        foreach (loss_seeds[index]) begin
          loss_list = {loss_list, $sformatf(" %0d", loss_seeds[index])};
        end
        fail($sformatf("rate_scan: %0d of %0d seeds lost %0d pairs in the steady state of interface section 5, at seeds%s",
                       loss_seeds.size(), seeds_run, lost, loss_list));
      end
    endtask

    // One directed case after a core reset. Addresses ascend, so the lines
    // are requested in the order the rays arrive. Every generation but the
    // middle one holds four rays on each line.
    task burst_case(int index);
      int          group;
      int          line;
      int          late_line;
      int          heavy_lines;
      int          heavy_rays;
      int          burst;
      logic [23:0] address;
      core_reset(8, -1);
      while (ray_ready !== 1'b1) begin
        @(negedge clk);
      end

      // L1 hits at a fixed latency, data ready at most 48 cycles after the
      // request and credits answered in the next cycle
      l1_default();
      ports_open();
      l1_latency_min        = BURST_HIT_LATENCY;
      l1_latency_max        = 48;
      l1_credit_latency_min = 1;
      l1_credit_latency_max = 1;
      l1_fixed_latency      = BURST_HIT_LATENCY;
      l1_full_bound         = 1'b1;
      l1_bound_request      = BOUND_REQUEST;

      // Generations
      group       = RUNS_PER_GEN * run_length;
      heavy_lines = (BURST_HEAVY[index] > 0) ? BURST_HEAVY[index] : 2 * run_length - BURST_ONES[index];
      heavy_rays  = group - BURST_ONES[index];
      address     = 24'h010000;
      line        = 0;
      late_line   = -1;
      for (int generation = 0; generation < BURST_GENERATIONS; generation++) begin
        if (generation != BURST_GENERATIONS / 2) begin
          offer_sloped(group, 4, address, 1);
          address += 24'(group / 4);
          line    += group / 4;
        end else begin
          offer_sloped(BURST_ONES[index], 1, address, 1);
          address  += 24'(BURST_ONES[index]);
          line     += BURST_ONES[index];
          late_line = line;
          for (int k = 0; k < heavy_lines; k++) begin
            repeat (heavy_rays / heavy_lines + ((k < heavy_rays % heavy_lines) ? 1 : 0)) begin
              offer_ray(address);
            end
            address++;
            line++;
          end
        end
      end

      // The late line is ready after more than l1_latency_max cycles and
      // leaves one cycle later. The port cannot tell that from data ready
      // L1_CREDIT_LATENCY - 1 cycles earlier and sent L1_CREDIT_LATENCY
      // cycles after it, which the interface allows.
      l1_late_request = late_line + 1;
      l1_late_latency = BURST_LATE[index];
      $display("burst case %0d: %0d one-ray lines, line %0d (request %0d) ready after %0d cycles, %0d heavy lines, other hits after %0d cycles",
               index + 1, BURST_ONES[index], late_line, l1_late_request, l1_late_latency, heavy_lines, BURST_HIT_LATENCY);
      measure_start();
      count_lines_start();
      drain();
      count_lines_stop($sformatf("BURST case=%0d", index + 1));
      steady_rate($sformatf("burst case %0d", index + 1), 1'b0);

      // Burst behind the late line
      burst = 0;
      if (late_line < line_arrival.size()) begin
        burst = 1;
        while (late_line + burst < line_arrival.size()
               && line_arrival[late_line + burst] == line_arrival[late_line + burst - 1] + 1) begin
          burst++;
        end
      end
      $display("BURST case=%0d late_line=%0d burst_lines=%0d lost_pairs=%0d", index + 1, late_line, burst,
               rate_measured ? rate_lost : -1);

      // The case must lie inside the steady state of interface section 5
      if (late_line >= line_arrival.size() || line_arrival[late_line] <= l1_bound_arrival) begin
        fail($sformatf("burst case %0d: line %0d did not arrive after the line answered at the bound", index + 1, late_line));
      end
      if (l1_over_bound > 0) begin
        fail($sformatf("burst case %0d: %0d lines arrived later than the latency bound of %0d cycles, outside the steady state",
                       index + 1, l1_over_bound, l1_latency_bound()));
      end

      l1_bound_request = 0;
      l1_fixed_latency = -1;
      l1_late_request  = 0;
      l1_full_bound    = 1'b0;
      wait_core(60);
      snapshot_check(1'b1);
    endtask

    // Listed miss of design review V-4 and V-5: every burst case loses pairs
    // with six staging registers, and the run fails until the line path
    // changes. A lost pair is counted, so the error limit cannot end it early.
    task test_rate_burst();
      int     with_loss;
      longint lost;
      cycle_limit = cycle + longint'(BURST_CASES + 1) * SCAN_SEED_CYCLES;
      start_up(1'b0);
      rate_scanning = 1'b1;
      with_loss     = 0;
      lost          = 0;
      for (int index = 0; index < BURST_CASES; index++) begin
        burst_case(index);
        if (rate_measured && rate_lost > 0) begin
          with_loss++;
          lost += rate_lost;
        end
      end
      rate_scanning = 1'b0;

      // Summary
      $display("RATE BURST cases=%0d with_loss=%0d lost_pairs=%0d", BURST_CASES, with_loss, lost);
      if (lost > 0) begin
        fail($sformatf("rate_burst: %0d of %0d burst cases lost %0d pairs in the steady state of interface section 5 (listed miss, design review V-4)",
                       with_loss, BURST_CASES, lost));
      end
    endtask

    task test_bursts();
      int         micro;
      int         burst_rays;
      int         offered;
      logic [7:0] lengths [2];
      start_up(1'b1);
      lengths = '{8'd12, (run_length >= 27) ? 8'd27 : 8'd15};
      change_config(IDLE_CLOSE, 8'd8);

      // Bursts shorter than a run, closed by the idle count
      burst_rays = (run_length > 24) ? 24 : run_length - 1;
      offered    = (burst_rays * 1000000) / (burst_rays + 8);
      measure_start();
      for (int burst = 0; burst < (2880 + burst_rays - 1) / burst_rays; burst++) begin
        offer_pool(burst_rays, burst_rays / 4, burst_rays);
        offer_gap(8);
      end
      drain();
      micro = measured_micro();
      measure_stop("short_burst_rate", 1'b0);
      if (micro * 15 < offered * 14) begin
        fail($sformatf("bursts of %0d rays closed by the idle count pass only 0.%06d pairs per cycle of 0.%06d offered",
                       burst_rays, micro, offered));
      end

      // One edge short of the idle count closes nothing
      for (int burst = 0; burst < 24; burst++) begin
        offer_narrow(10, 24'h004000 + 24'(burst * 16), 12);
        offer_gap(7);
      end
      offer_gap(30);

      // Bursts of whole runs, issued after the idle count
      for (int runs = 1; runs <= 9; runs++) begin
        offer_narrow(runs * run_length, 24'h020000 + 24'(runs * 64), 40);
        offer_gap(40);
      end
      drain();
      change_config(RUN_LEN, 8'd16);
      for (int runs = 1; runs <= 7; runs++) begin
        offer_narrow(runs * 16, 24'h030000, 24);
        offer_gap(9 + runs);
      end
      drain();

      // Run lengths with bit 3 set, rays offered with gaps shorter than the idle count
      foreach (lengths[k]) begin
        change_config(RUN_LEN, lengths[k]);
        for (int i = 0; i < 400; i++) begin
          offer_ray(24'h050000 + 24'(random_below(SEQUENCE, 40)));
          if (random_chance(SEQUENCE, 30)) begin
            offer_gap(random_range(SEQUENCE, 1, 6));
          end
        end
        drain();
      end
      change_config(RUN_LEN, 8'd16);

      // Idle count of one
      change_config(IDLE_CLOSE, 8'd1);
      for (int i = 0; i < 300; i++) begin
        offer_ray(24'h040000 + 24'(random_below(SEQUENCE, 5)));
        if (random_chance(SEQUENCE, 40)) begin
          offer_gap(1);
        end
      end
      drain();
    endtask

    task test_backpressure();
      start_up(1'b1);
      l1_latency_min        = 5;
      l1_latency_max        = 60;
      l1_miss_percent       = 5;
      l1_miss_latency       = 120;
      request_stall_percent = 30;
      pair_stall_percent    = 30;
      source_gap_percent    = 25;
      source_gap_max        = 20;
      offer_pool(2500, 64, 256);
      drain();

      // Long stalls on each output with single-ray lines
      offer_single(300);
      wait_core(60);
      pair_stall_until = cycle + 600;
      wait_core(700);
      request_stall_until = cycle + 400;
      offer_single(200);
      wait_core(500);
      drain();
      source_gap_percent = 50;
      source_gap_max     = 40;
      offer_narrow(1500, 24'h0F0000, 300);
      drain();
    endtask

    task reset_under_load(int low_cycles);
      if (l1_latency_min < 100) begin
        l1_latency_min = 150;
        l1_latency_max = 160;
      end
      while (!(l1_requests.size() >= 8 && l1_credits.size() >= 1 && rays_accepted - pair_index >= 40)) begin
        @(negedge clk);
      end
      $display("core reset at cycle %0d after %0d configuration writes: %0d requests owed by the L1, %0d credits held, %0d rays inside",
               cycle, config_writes, l1_requests.size(), l1_credits.size(), rays_accepted - pair_index);
      core_reset(low_cycles, 0);
      l1_default();
    endtask

    task test_core_reset();
      start_up(1'b1);
      l1_default();
      offer_ray(24'h000000);
      offer_pool(300, 64, 256);
      drain();

      // Core reset inside a ring reset
      offer_pool(400, 64, 256);
      wait_core(150);
      core_reset_in_ring_reset();
      drain();

      // Odd number of ring writes, slow misses outstanding
      change_config(RUN_LEN, 8'd12);
      l1_latency_min = 150;
      l1_latency_max = 160;
      offer_pool(800, 64, 256);
      reset_under_load(5);
      offer_pool(600, 64, 256);
      drain();
      snapshot_check(1'b1);

      // Even number of ring writes, ports stalled at the reset
      change_config(IDLE_CLOSE, 8'd5);
      l1_miss_percent = 30;
      l1_miss_latency = 200;
      offer_pool(800, 32, 128);
      wait_core(300);
      pair_stall_until    = cycle + 40;
      request_stall_until = cycle + 40;
      reset_under_load(4);
      ports_open();
      offer_pool(600, 32, 128);
      drain();

      // Odd again, run length 0 taken as 1
      change_config(RUN_LEN, 8'd0);
      l1_latency_min = 100;
      l1_latency_max = 100;
      offer_narrow(400, 24'h000000, 8);
      reset_under_load(7);
      offer_narrow(400, 24'h000000, 8);
      drain();
      change_config(RUN_LEN, 8'(run_length));

      // Intake disabled across a core reset
      ring_write(CONTROL, 8'h00);
      wait_core(LOAD_CYCLES + 8);
      core_reset(6, -1);
      offer_pool(100, 16, 64);
      wait_core(400);
      if (rays_accepted != 0) begin
        fail("rays accepted after a core reset with CONTROL bit 0 at 0");
      end
      ring_write(CONTROL, 8'h01);
      ready_due = cycle + LOAD_CYCLES + LOAD_MARGIN;
      drain();

      // Core reset while a ring frame passes
      offer_pool(400, 64, 256);
      wait_core(150);
      fork
        ring_check(RUN_LEN, 8'(run_length));
        core_reset(5, 0);
      join
      offer_pool(300, 64, 256);
      drain();
      wait_core(60);
      snapshot_check(1'b1);

      // Reset straight from the pin in test mode, under traffic
      offer_pool(800, 64, 256);
      wait_core(300);
      core_reset_direct(4);
      offer_pool(300, 64, 256);
      drain();

      // Snapshots interrupted by core resets at offsets across the crossing
      for (int offset = 0; offset <= 36; offset += 3) begin
        offer_pool(40 + offset, 16, 64);
        drain();
        wait_core(60);
        snapshot_interrupted(offset);
      end

      // Snapshot written while the core is held in reset
      snapshot_in_reset();
    endtask

    task test_ring_reset();
      start_up(1'b0);
      l1_default();

      // Defaults in force, so traffic runs on through the reset
      offer_pool(1500, 64, 256);
      wait_core(400);
      ring_reset(5, 1'b1, 1'b1);
      ring_check(RUN_LEN, 8'(run_length));
      ring_check(OUTSTANDING, 8'h00);
      ring_check(RAY_COUNT, 8'h00);
      drain();

      // Reset straight from the pin in test mode, cutting a frame
      offer_pool(600, 64, 256);
      wait_core(200);
      ring_reset_direct(6);
      ring_check(IDLE_CLOSE, 8'h10);
      drain();

      // Odd number of ring writes before the reset
      change_config(RUN_LEN, 8'(run_length - 8));
      offer_pool(600, 64, 256);
      wait_core(200);
      ring_reset_quiet(1'b0);
      ring_check(RUN_LEN, 8'(run_length));
      offer_pool(600, 64, 256);
      drain();

      // Even number of ring writes before the reset
      change_config(RUN_LEN, 8'(run_length - 12));
      change_config(IDLE_CLOSE, 8'd6);
      offer_pool(600, 64, 256);
      wait_core(200);
      ring_reset_quiet(1'b1);
      ring_check(IDLE_CLOSE, 8'h10);
      offer_pool(600, 64, 256);
      drain();

      // Intake disabled, then enabled again by the ring reset
      ring_write(CONTROL, 8'h00);
      offer_pool(300, 64, 256);
      wait_core(LOAD_CYCLES + 200);
      ring_reset(4, 1'b0, 1'b1);
      ready_due = cycle + LOAD_CYCLES + LOAD_MARGIN;
      drain();
      snapshot_check(1'b1);
      ring_reset(4, 1'b0, 1'b0);
      ring_check(SNAPSHOT, 8'h00);
      ring_check(PAIR_COUNT, 8'h00);
      ring_check(REQ_COUNT + 8'd1, 8'h00);
    endtask

    task test_ring();
      logic [63:0] result;
      start_up(1'b1);
      l1_default();

      // RUN_LEN resets to RUN_LENGTH, and its first read after power-up
      // must give the documented default
      if (run_length != RUN_LENGTH_DEFAULT) begin
        fail($sformatf("RUN_LEN reads %0d after the power-up reset, expected the documented default of RUN_LENGTH, %0d",
                       run_length, RUN_LENGTH_DEFAULT));
      end

      // Reset values and unlisted addresses
      ring_check(CONTROL, 8'h01);
      ring_check(RUN_LEN, 8'(run_length));
      ring_check(IDLE_CLOSE, 8'h10);
      ring_check(RESERVED, 8'h00);
      ring_check(SNAPSHOT, 8'h00);
      ring_check(OUTSTANDING, 8'h00);
      ring_check(8'h06, 8'h00);
      ring_check(8'h07, 8'h00);
      ring_check(8'h14, 8'h00);
      ring_check(8'hFF, 8'h00);

      // Writes that change nothing, under traffic
      offer_pool(2000, 64, 256);
      wait_core(200);
      ring_write(RESERVED, 8'h5A);
      ring_check(RESERVED, 8'h00);
      ring_write(8'h40, 8'h77);
      ring_check(8'h40, 8'h00);
      ring_write(CONTROL, 8'hFF);
      ring_check(CONTROL, 8'h01);
      ring_write(RUN_LEN, 8'(run_length));
      ring_write(IDLE_CLOSE, 8'h10);

      // Frames for other nodes, done frames, short and long bursts
      ring_send({32'd0, 8'h07, RUN_LEN, 8'h01, 8'h80}, 4, 0, result);
      ring_send({32'd0, 8'h07, RUN_LEN, 8'h05, 8'h80}, 4, 0, result);
      ring_send({32'd0, 8'h07, RUN_LEN, 8'h7F, 8'h00}, 4, 0, result);
      ring_send({32'd0, 8'h07, RUN_LEN, 8'h80, 8'h80}, 4, 0, result);
      ring_send({32'd0, 8'h07, RUN_LEN, 8'h83, 8'h80}, 4, 0, result);
      ring_send({32'd0, 8'h07, RUN_LEN, 8'h80, 8'h00}, 4, 0, result);
      ring_send({32'd0, 8'h07, RUN_LEN, 8'h00, 8'h80}, 3, 0, result);
      ring_send({32'd0, 8'h07, RUN_LEN, 8'h00, 8'h80}, 2, 0, result);
      ring_send({32'd0, 8'h07, RUN_LEN, 8'h03, 8'h80}, 2, 0, result);
      ring_send({32'd0, 8'h07, RUN_LEN, 8'h00, 8'h80}, 1, 0, result);
      ring_send({24'd0, 8'h80, 8'h00, IDLE_CLOSE, 8'h00, 8'h00}, 5, 0, result);
      ring_send({8'h05, RUN_LEN, 8'h00, 8'h80, 8'h10, IDLE_CLOSE, 8'h00, 8'h80}, 8, 0, result);
      ring_check(RUN_LEN, 8'(run_length));
      ring_check(IDLE_CLOSE, 8'h10);
      snapshot_check(1'b0);
      drain();

      // Run length changes under traffic
      change_config(RUN_LEN, 8'd7);
      offer_pool(600, 48, 192);
      change_config(RUN_LEN, 8'd255);
      ring_check(RUN_LEN, 8'd255);
      offer_pool(600, 64, 256);
      change_config(RUN_LEN, 8'(run_length + 1));
      ring_check(RUN_LEN, 8'(run_length + 1));
      offer_pool(600, 64, 256);
      change_config(RUN_LEN, 8'd1);
      offer_narrow(300, 24'h000100, 6);
      change_config(RUN_LEN, 8'd0);
      ring_check(RUN_LEN, 8'd0);
      offer_narrow(200, 24'h000200, 6);
      quiet_for_config();
      ring_send({16'd0, 8'hA5, 8'h5A, 8'd16, RUN_LEN, 8'h00, 8'h80}, 6, 0, result);
      wait_core(LOAD_CYCLES + 8);
      config_from_shadow();
      resume_source();
      ring_check(RUN_LEN, 8'd16);
      offer_pool(600, 32, 128);

      // Idle count changes under traffic
      change_config(IDLE_CLOSE, 8'd0);
      ring_check(IDLE_CLOSE, 8'd0);
      for (int i = 0; i < 200; i++) begin
        offer_ray(24'h000300 + 24'(random_below(SEQUENCE, 6)));
        offer_gap(random_below(SEQUENCE, 3));
      end
      change_config(IDLE_CLOSE, 8'd3);
      for (int i = 0; i < 300; i++) begin
        offer_ray(24'h000400 + 24'(random_below(SEQUENCE, 6)));
        offer_gap(random_below(SEQUENCE, 6));
      end
      change_config(IDLE_CLOSE, 8'd40);
      for (int i = 0; i < 40; i++) begin
        offer_narrow(20, 24'h000500, 10);
        offer_gap(random_range(SEQUENCE, 30, 50));
      end
      drain();
      change_config(IDLE_CLOSE, 8'h10);
      change_config(RUN_LEN, 8'(run_length));

      // Intake enable under traffic
      offer_pool(1500, 64, 256);
      wait_core(300);
      ring_write(CONTROL, 8'h00);
      wait_core(LOAD_CYCLES + 100);
      ring_check(CONTROL, 8'h00);
      ring_write(CONTROL, 8'h01);

      // Enabling writes at spread phases of the two clocks
      enable_writes(8);
      drain();
      wait_core(60);
      snapshot_check(1'b1);
    endtask

    // The ring period is 9.0009 periods of clk, so the phase between the two
    // clocks moves by 1 ps each ring cycle. Data bytes 139 ring cycles apart
    // land at phases spread over the whole period of clk.
    task enable_writes(int count);
      logic [63:0] result;
      longint      first;
      int          holds;
      holds = ready_holds;
      first = ring_cycle + 60;
      for (int i = 0; i < count; i++) begin
        if (source_items.size() < 300) begin
          offer_pool(600, 64, 256);
        end
        while (ring_cycle < first + 139 * i - 40) begin
          @(negedge ring_clk);
        end

        // Every other round disables twice, so that enabling writes follow
        // both odd and even numbers of configuration loads
        ring_write(CONTROL, 8'h00);
        if (i % 2 == 1) begin
          ring_write(CONTROL, 8'h00);
        end
        ring_send({32'd0, 8'h01, CONTROL, 8'h00, 8'h80}, 4, first + 139 * i, result);
      end
      if (ready_holds - holds != count) begin
        fail($sformatf("only %0d of %0d enabling writes found the core's copy settled at 0", ready_holds - holds, count));
      end
    endtask

    task test_ties();
      start_up(1'b1);
      l1_default();

      // Short runs with few addresses, start banks moved by idle closes
      change_config(RUN_LEN, 8'd4);
      for (int i = 0; i < 2400; i++) begin
        offer_ray(24'h000010 + 24'(random_below(SEQUENCE, 3)));
        if (random_chance(SEQUENCE, 4)) begin
          offer_gap(random_range(SEQUENCE, 15, 18));
        end
      end
      drain();

      // Runs of one ray, so every tie is between banks
      change_config(RUN_LEN, 8'd1);
      for (int i = 0; i < 800; i++) begin
        offer_ray(24'h000020 + 24'(random_below(SEQUENCE, 2)));
        if (random_chance(SEQUENCE, 10)) begin
          offer_gap(random_range(SEQUENCE, 16, 20));
        end
      end
      drain();

      // Full runs with ties inside the run
      change_config(RUN_LEN, 8'(run_length));
      for (int i = 0; i < 1600; i++) begin
        offer_ray(24'h000000 + 24'(random_below(SEQUENCE, 2)));
        if (random_chance(SEQUENCE, 2)) begin
          offer_gap(random_range(SEQUENCE, 16, 30));
        end
      end
      drain();
    endtask

    task test_empty();
      int          waits [7];
      logic [23:0] address;
      start_up(1'b1);
      l1_default();
      waits = '{40, 9, 10, 8, 3, 1, 20};
      address = 24'h000ABC;
      for (int round = 0; round < 28; round++) begin
        offer_ray(address);
        offer_ray(address);
        if (round % 3 == 1) begin
          offer_ray(address + 24'd1);
        end
        drain();
        wait_core(1);
        if (cycle - empty_since < 2) begin
          change_memory(address);
        end
        offer_ray_at(address, empty_since + waits[round % 7]);
        offer_ray(address);
        if (round % 4 == 3) begin
          address = address + 24'd1;
        end
      end
      drain();

      // Idle close of one, so rays arrive soon after the fetcher empties
      change_config(IDLE_CLOSE, 8'd1);
      for (int round = 0; round < 60; round++) begin
        offer_ray(24'h000777);
        drain();
        if (round % 2 == 0) begin
          change_memory(24'h000777);
        end
        offer_ray_at(24'h000777, empty_since + random_range(SEQUENCE, 1, 14));
      end
      drain();
    endtask

    task test_models();
      logic [23:0] address;
      int          requests;
      start_up(1'b1);
      l1_default();

      // Old miss after reset: the line of the miss must never reach B's rays
      phase = "old miss after reset";
      for (int round = 0; round < 6; round++) begin
        l1_latency_min = 400;
        l1_latency_max = 400;
        offer_ray(24'h001000 + 24'(round));
        offer_ray(24'h001000 + 24'(round));
        while (l1_requests.size() == 0) begin
          @(negedge clk);
        end
        wait_core(round * 3);
        l1_latency_min = 2 + round;
        l1_latency_max = 2 + round;
        core_reset(4 + round % 3, 24'h002000 + round);
        offer_ray(24'h002000 + 24'(round));
        drain();
        if (request_address.size() != 1 || request_address[0] != 24'h002000 + 24'(round)) begin
          fail($sformatf("after the reset %0d requests were seen, expected one for %06h", request_address.size(), 24'h002000 + 24'(round)));
        end
      end

      // First ray at address 0 after reset
      phase = "address 0 after reset";
      l1_default();
      for (int round = 0; round < 4; round++) begin
        offer_pool(200, 16, 64);
        wait_core(100 + round * 37);
        core_reset(4 + round, 0);
        drain();
        if (request_address.size() == 0 || request_address[0] != 24'h000000) begin
          fail("first ray after the reset, at address 0, was not requested");
        end
      end

      // Same address after the forget
      phase = "same address after the forget";
      for (int round = 0; round < 6; round++) begin
        wait_core(FORGET_CYCLES + 12);
        requests = request_address.size();
        offer_ray(24'h000001);
        drain();
        wait_core(config_idle_close + 20 + round);
        offer_ray(24'h000001);
        drain();
        if (request_address.size() != requests + 2) begin
          fail($sformatf("two rays at address 1 apart by more than the drain gave %0d requests, expected 2",
                         request_address.size() - requests));
        end
      end

      // Back-to-back returns of single-ray lines into an empty pair register
      phase = "back-to-back returns";
      l1_credit_latency_min = 1;
      l1_credit_latency_max = 1;
      for (int round = 0; round < 40; round++) begin
        l1_latency_min = 6 + round % 9;
        l1_latency_max = l1_latency_min;
        address = 24'(next_random(SEQUENCE));
        offer_ray(address);
        offer_ray(address + 24'd1);
        if (round % 2 == 1) begin
          offer_ray(address + 24'd2);
        end
        drain();
        if (line_arrival.size() >= 2 && line_arrival[line_arrival.size() - 1] - line_arrival[line_arrival.size() - 2] == 1) begin
          back_to_back++;
        end
        wait_core(round % 5);
      end
      if (back_to_back < 20) begin
        fail($sformatf("only %0d rounds returned their lines in consecutive cycles", back_to_back));
      end
    endtask

`ifdef NF_BENCH_DEPOSIT
    // A snapshot of the three counters read over the ring must give the value
    // preloaded at the deposit plus the events since, modulo 2^32
    task counters_expect(string what, logic [31:0] preload, longint rays0, longint pairs0, longint requests0);
      logic [7:0]  data;
      logic [31:0] value;
      logic [31:0] expected [3];
      expected[0] = preload + 32'(rays_accepted - rays0);
      expected[1] = preload + 32'(pair_index - pairs0);
      expected[2] = preload + 32'(request_address.size() - requests0);
      ring_write(SNAPSHOT, 8'h01);
      snapshot_wait(data);
      if (!data[0]) begin
        fail($sformatf("counters %s: SNAPSHOT bit 0 never read 1", what));
        return;
      end
      for (int counter = 0; counter < 3; counter++) begin
        counter_read(counter, value);
        $display("counters %s: register %02h reads %08h, expected %08h", what, RAY_COUNT + 8'(4 * counter), value, expected[counter]);
        if (value !== expected[counter]) begin
          fail($sformatf("counters %s: register %02h reads %08h, expected %08h (preload %08h)",
                         what, RAY_COUNT + 8'(4 * counter), value, expected[counter], preload));
        end
      end
    endtask

    // Each preload lies 16 counts under a carry: into bits 8, 16, 24, 29
    // and 31, and the wrap at 2^32. A snapshot is read before the carry and
    // one after it.
    task test_counters();
      logic [31:0] preloads [6];
      longint      rays0;
      longint      pairs0;
      longint      requests0;
      preloads = '{32'h0000_00F0, 32'h0000_FFF0, 32'h00FF_FFF0, 32'h1FFF_FFF0, 32'h7FFF_FFF0, 32'hFFFF_FFF0};
      start_up(1'b1);
      l1_latency_min = 8;
      l1_latency_max = 20;
      foreach (preloads[k]) begin
        drain();
        wait_core(8);
        rays0     = rays_accepted;
        pairs0    = pair_index;
        requests0 = request_address.size();
        deposit_counters(preloads[k], preloads[k], preloads[k]);
        offer_single(8);
        drain();
        wait_core(60);
        counters_expect($sformatf("%08h before the carry", preloads[k]), preloads[k], rays0, pairs0, requests0);
        offer_single(32);
        drain();
        wait_core(60);
        counters_expect($sformatf("%08h after the carry", preloads[k]), preloads[k], rays0, pairs0, requests0);
      end
    endtask
`endif

    task test_random();
      int          episodes;
      int          kind;
      int          count;
      int          span;
      logic [23:0] base;
      start_up(random_chance(SEQUENCE, 50));
      episodes = 40;
      for (int episode = 0; episode < episodes; episode++) begin
        l1_latency_min        = random_range(SEQUENCE, 2, 30);
        l1_latency_max        = l1_latency_min + random_range(SEQUENCE, 0, 60);
        l1_miss_percent       = random_range(SEQUENCE, 0, 10);
        l1_miss_latency       = random_range(SEQUENCE, 60, 200);
        l1_credit_latency_min = random_range(SEQUENCE, 1, 4);
        l1_credit_latency_max = random_range(SEQUENCE, l1_credit_latency_min, L1_CREDIT_LATENCY);
        request_stall_percent = random_chance(SEQUENCE, 50) ? random_range(SEQUENCE, 0, 40) : 0;
        pair_stall_percent    = random_chance(SEQUENCE, 50) ? random_range(SEQUENCE, 0, 40) : 0;
        source_gap_percent    = random_chance(SEQUENCE, 50) ? random_range(SEQUENCE, 0, 30) : 0;
        source_gap_max        = random_range(SEQUENCE, 1, 40);
        kind = random_below(SEQUENCE, 10);
        case (kind)
          0: offer_pool(random_range(SEQUENCE, 100, 500), 64, 256);
          1: offer_shuffled(256, 256);
          2: offer_single(random_range(SEQUENCE, 50, 200));
          3: begin
            count = random_range(SEQUENCE, 100, 400);
            base  = 24'(next_random(SEQUENCE));
            offer_narrow(count, base, random_range(SEQUENCE, 1, 8));
          end
          4: begin
            count = random_range(SEQUENCE, 100, 400);
            span  = random_range(SEQUENCE, 1, 6);
            base  = 24'(next_random(SEQUENCE));
            offer_sloped(count, span, base, random_range(SEQUENCE, -2, 2));
          end
          5: begin
            change_config(RUN_LEN, 8'(random_range(SEQUENCE, 0, 50)));
            offer_pool(random_range(SEQUENCE, 100, 400), 32, 128);
          end
          6: begin
            change_config(IDLE_CLOSE, 8'(random_range(SEQUENCE, 0, 30)));
            for (int i = 0; i < 100; i++) begin
              count = random_range(SEQUENCE, 1, 12);
              offer_narrow(count, 24'(next_random(SEQUENCE)), 4);
              offer_gap(random_range(SEQUENCE, 0, 32));
            end
          end
          7: begin
            offer_pool(600, 64, 256);
            reset_under_load(random_range(SEQUENCE, 4, 9));
            offer_pool(200, 64, 256);
          end
          8: begin
            offer_pool(300, 64, 256);
            if (config_run_length == run_length && config_idle_close == 16) begin
              wait_core(random_range(SEQUENCE, 0, 200));
              count = random_range(SEQUENCE, 3, 8);
              ring_reset(count, random_chance(SEQUENCE, 50), 1'b1);
            end else begin
              ring_reset_quiet(random_chance(SEQUENCE, 50));
            end
            offer_pool(200, 64, 256);
          end
          default: begin
            drain();
            change_memory(previous_address);
            wait_core(random_range(SEQUENCE, 0, 12));
            offer_ray(previous_address);
            offer_narrow(20, previous_address, 2);
            snapshot_check(1'b0);
          end
        endcase
      end
      ports_open();
      drain();
      wait_core(60);
      snapshot_check(1'b1);
    endtask

    // ==========================================================================
    // IDLE_CLOSE lowered below the running idle count
    // ==========================================================================
    // Eight rays fill less than a run under IDLE_CLOSE 255. Before that count
    // runs out, IDLE_CLOSE falls below the count already reached, by a write
    // or by a ring reset to 16. The run and its generation must close as soon
    // as the core has the lower value, and the rays must leave.
    task idle_lowered_case(bit by_reset);
      string  name;
      longint last_ray;
      longint written;
      longint deadline;
      longint held;
      name = by_reset ? "ring_reset" : "write";
      change_config(IDLE_CLOSE, 8'(IDLE_HIGH));
      for (int k = 0; k < IDLE_RAYS; k++) begin
        offer_ray(24'h060000 + 24'(k / 2));
      end
      wait_source_idle();
      last_ray = last_ray_cycle;

      if (by_reset) begin
        while (cycle < last_ray + IDLE_RESET_AFTER) begin
          @(negedge clk);
        end
        ring_reset(4, 1'b0, 1'b0);
      end else begin
        while (cycle < last_ray + IDLE_WRITE_AFTER) begin
          @(negedge clk);
        end
        ring_write(IDLE_CLOSE, 8'(IDLE_LOW));
      end
      written = cycle;
      config_from_shadow();

      deadline = written + LOAD_CYCLES + IDLE_EXIT_CYCLES;
      while (pair_index < rays_accepted && cycle < deadline) begin
        @(negedge clk);
      end
      held = rays_accepted - pair_index;
      $display("IDLE LOWERED case=%s last_ray=%0d idle_close=%0d change_done=%0d old_close_due=%0d rays=%0d inside=%0d at cycle %0d",
               name, last_ray, config_idle_close, written, last_ray + IDLE_HIGH, IDLE_RAYS, held, cycle);
      if (held > 0) begin
        fail($sformatf("idle_lowered (%s): %0d of %0d rays still inside %0d cycles after IDLE_CLOSE fell to %0d below an idle count of %0d, with no request for them",
                       name, held, IDLE_RAYS, cycle - written, config_idle_close, cycle - last_ray));

        // Clear the held rays, which would otherwise join the next case
        core_reset(8, -1);
      end
    endtask

    task test_idle_lowered();
      start_up(1'b0);
      l1_default();
      l1_latency_min        = 2;
      l1_latency_max        = 8;
      l1_credit_latency_max = 2;
      idle_lowered_case(1'b0);
      idle_lowered_case(1'b1);
      drain();
      wait_core(60);
      snapshot_check(1'b1);
    endtask

    // ==========================================================================
    // RUN_LEN changed while accepted rays wait in the intake
    // ==========================================================================
    // With RUN_LEN 1 and the pair output stalled, the intake fills and its
    // skid registers hold accepted rays behind a closed run. RUN_LEN then
    // changes to SKID_NEW_LENGTH. The held rays must still form runs of one
    // ray, so the next generations start at the right bank, which the pair
    // order shows through ties between banks.
    task test_run_length_skid();
      longint accepted;
      longint held;
      longint quiet_from;
      start_up(1'b0);
      l1_default();
      l1_latency_min        = 2;
      l1_latency_max        = 8;
      l1_credit_latency_max = 2;
      change_config(RUN_LEN, 8'd1);

      pair_stall_until = cycle + 1000000;
      accepted         = rays_accepted;
      for (int k = 0; k < SKID_OFFERED; k++) begin
        offer_ray(SKID_ADDRESS + 24'(random_below(SEQUENCE, 2)));
      end
      while ((rays_accepted == accepted || cycle - last_ray_cycle < SKID_QUIET) && (source_items.size() > 0 || source_busy)) begin
        @(negedge clk);
      end
      source_hold = 1'b1;
      accepted    = rays_accepted;
      held      = rays_accepted - pair_index;
      quiet_from  = last_ray_cycle;
      if (!source_busy) begin
        fail($sformatf("run_length_skid: all %0d rays were accepted with the pair output stalled, so none waits in the intake", SKID_OFFERED));
      end

      ring_write(RUN_LEN, 8'(SKID_NEW_LENGTH));
      wait_core(LOAD_CYCLES + 8);
      config_from_shadow();
      if (rays_accepted != accepted) begin
        fail("run_length_skid: a ray was accepted while the pair output was stalled after RUN_LEN changed");
      end
      $display("RUN LENGTH SKID accepted=%0d inside=%0d last_ray=%0d run_len=%0d from cycle %0d",
               accepted, held, quiet_from, config_run_length, cycle);

      pair_stall_until = cycle;
      resume_source();
      for (int k = 0; k < SKID_AFTER_RAYS; k++) begin
        offer_ray(SKID_ADDRESS + 24'(random_below(SEQUENCE, 2)));
      end
      drain();
      $display("RUN LENGTH SKID pairs=%0d generations=%0d", pair_index, generations_closed);
      change_config(RUN_LEN, 8'(run_length));
      wait_core(60);
      snapshot_check(1'b1);
    endtask

    // ==========================================================================
    // Snapshot values of one edge
    // ==========================================================================
    // Each snapshot under traffic must equal the port counts of a single edge
    // during it: rays, pairs, requests and the requests whose line has not
    // arrived.
    task test_snapshot_edge();
      logic [7:0]  data;
      logic [7:0]  outstanding;
      logic [31:0] counts [3];
      int          consistent;
      int          rays_only;
      int          found;
      start_up(1'b0);
      l1_default();
      l1_latency_min = 16;
      l1_latency_max = 48;
      offer_pool(generation_rays(SNAPSHOT_RAYS), 2 * run_length, RUNS_PER_GEN * run_length);
      wait_core(400);

      consistent = 0;
      for (int take = 0; take < SNAPSHOT_TAKES; take++) begin
        edge_history.delete();
        edge_history_on = 1'b1;
        wait_core(4);
        ring_write(SNAPSHOT, 8'h01);
        snapshot_wait(data);
        wait_core(2);
        edge_history_on = 1'b0;
        if (!data[0]) begin
          fail("snapshot_edge: SNAPSHOT bit 0 never read 1 after a write");
          continue;
        end
        ring_read(OUTSTANDING, outstanding);
        for (int counter = 0; counter < 3; counter++) begin
          counter_read(counter, counts[counter]);
        end

        // An edge with all four values, or at least with the three counts
        found     = -1;
        rays_only = -1;
        foreach (edge_history[index]) begin
          if (32'(edge_history[index].rays) == counts[0] && 32'(edge_history[index].pairs) == counts[1]
              && 32'(edge_history[index].requests) == counts[2]) begin
            rays_only = index;
            if (8'(edge_history[index].outstanding) == outstanding) begin
              found = index;
            end
          end
        end
        $display("SNAPSHOT take=%0d rays=%0d pairs=%0d requests=%0d outstanding=%0d edges=%0d match=%0d",
                 take + 1, counts[0], counts[1], counts[2], outstanding, edge_history.size(), found);
        if (found >= 0) begin
          consistent++;
        end else if (rays_only >= 0) begin
          fail($sformatf("snapshot %0d: rays=%0d pairs=%0d requests=%0d fit one edge, which had %0d requests outstanding, but OUTSTANDING reads %0d",
                         take + 1, counts[0], counts[1], counts[2], edge_history[rays_only].outstanding, outstanding));
        end else begin
          fail($sformatf("snapshot %0d: rays=%0d pairs=%0d requests=%0d outstanding=%0d fit no single edge of the %0d edges during it",
                         take + 1, counts[0], counts[1], counts[2], outstanding, edge_history.size()));
        end
      end
      $display("SNAPSHOT EDGE takes=%0d consistent=%0d", SNAPSHOT_TAKES, consistent);
      edge_history.delete();
      drain();
      wait_core(60);
      snapshot_check(1'b1);
    endtask

    // ==========================================================================
    // Listed miss: stretches of one-ray lines
    // ==========================================================================
    // One case after a core reset. Addresses ascend, so the lines are
    // requested in the order the rays arrive, and every generation averages
    // exactly four rays a line. A lost pair is counted, not failed, so the
    // error limit cannot end the run early.
    task ones_case(int index, int latency);
      int          group;
      int          lines;
      int          generations;
      int          ones;
      int          ones_least;
      int          ones_most;
      int          shared_rays;
      int          shared_lines;
      logic [23:0] address;
      core_reset(8, -1);
      while (ray_ready !== 1'b1) begin
        @(negedge clk);
      end
      seed_streams(seed + index);

      l1_default();
      ports_open();
      l1_latency_min        = latency;
      l1_latency_max        = latency;
      l1_credit_latency_min = L1_CREDIT_LATENCY;
      l1_credit_latency_max = L1_CREDIT_LATENCY;
      l1_fixed_latency      = latency;
      l1_bound_request      = BOUND_REQUEST;

      // Generations
      group       = RUNS_PER_GEN * run_length;
      lines       = 2 * run_length;
      generations = (ONES_RAYS + group - 1) / group;
      address     = 24'h200000;
      ones_least  = group;
      ones_most   = 0;
      for (int generation = 0; generation < generations; generation++) begin
        if (generation % ONES_EVERY != ONES_EVERY - 1) begin
          offer_sloped(group, 4, address, 1);
          address += 24'(group / 4);
        end else begin
          ones = random_range(SEQUENCE, (6 * run_length + 4) / 5, lines - 3);
          ones_least = (ones < ones_least) ? ones : ones_least;
          ones_most  = (ones > ones_most) ? ones : ones_most;
          offer_sloped(ones, 1, address, 1);
          address     += 24'(ones);
          shared_rays  = group - ones;
          shared_lines = lines - ones;
          for (int k = 0; k < shared_lines; k++) begin
            repeat (shared_rays / shared_lines + ((k < shared_rays % shared_lines) ? 1 : 0)) begin
              offer_ray(address);
            end
            address++;
          end
        end
      end
      $display("ones case %0d: %0d generations of %0d rays, every %0dth opening with %0d to %0d one-ray lines, data ready %0d cycles after each request",
               index + 1, generations, group, ONES_EVERY, ones_least, ones_most, latency);
      measure_start();
      count_lines_start();
      drain();
      count_lines_stop($sformatf("ONES case=%0d", index + 1));
      steady_rate($sformatf("ones case %0d", index + 1), 1'b0);
      $display("ONES case=%0d latency=%0d ones=%0d-%0d lost_pairs=%0d pair_rate=%0d.%06d lines_over_bound=%0d latency_most=%0d",
               index + 1, latency, ones_least, ones_most, rate_measured ? rate_lost : -1,
               rate_micro / 1000000, rate_micro % 1000000, l1_over_bound, l1_latency_most);

      l1_bound_request = 0;
      l1_fixed_latency = -1;
      wait_core(60);
      snapshot_check(1'b1);
    endtask

    // Every case of ONES_LATENCY, or the one latency of +ones_latency
    task test_rate_ones();
      int     latencies [$];
      int     latency;
      int     with_loss;
      longint lost;
      foreach (ONES_LATENCY[index]) begin
        latencies.push_back(ONES_LATENCY[index]);
      end
      if ($value$plusargs("ones_latency=%d", latency)) begin
        latencies = '{latency};
      end
      cycle_limit = cycle + longint'(latencies.size() + 1) * 2 * SCAN_SEED_CYCLES;
      start_up(1'b0);
      rate_scanning = 1'b1;
      with_loss     = 0;
      lost          = 0;
      foreach (latencies[index]) begin
        ones_case(index, latencies[index]);
        if (rate_measured && rate_lost > 0) begin
          with_loss++;
          lost += rate_lost;
        end
      end
      rate_scanning = 1'b0;

      // Summary
      $display("RATE ONES run_length=%0d cases=%0d with_loss=%0d lost_pairs=%0d", run_length, latencies.size(), with_loss, lost);
      if (lost > 0) begin
        fail($sformatf("rate_ones: %0d of %0d cases with stretches of one-ray lines lost %0d pairs in the steady state of interface section 5 (listed miss)",
                       with_loss, latencies.size(), lost));
      end
    endtask

    // ==========================================================================
    // Listed miss: pending capacity
    // ==========================================================================
    // Random addresses offered one a cycle into the default configuration
    // with the pair output stalled. The rays inside once ray_ready stays low
    // must reach CAPACITY_LEAST.
    task test_capacity();
      longint held;
      longint stall_end;
      cycle_limit = cycle + 4 * CAPACITY_STALL;
      start_up(1'b0);
      l1_default();
      l1_latency_min        = 8;
      l1_latency_max        = 30 - L1_CREDIT_LATENCY;
      l1_credit_latency_max = L1_CREDIT_LATENCY;
      stall_end        = cycle + CAPACITY_STALL;
      pair_stall_until = stall_end;
      offer_single(CAPACITY_RAYS);
      while (cycle < stall_end - 2) begin
        @(negedge clk);
      end
      held = rays_accepted - pair_index;
      $display("CAPACITY run_length=%0d run_len=%0d idle_close=%0d offered=%0d accepted=%0d paired=%0d last_ray=%0d ray_ready_low_for=%0d inside=%0d least=%0d short=%0d",
               run_length, config_run_length, config_idle_close, CAPACITY_RAYS, rays_accepted, pair_index, last_ray_cycle,
               (ray_ready === 1'b1) ? 0 : cycle - last_ray_cycle, held, CAPACITY_LEAST,
               (held < CAPACITY_LEAST) ? CAPACITY_LEAST - held : 0);
      if (held < CAPACITY_LEAST) begin
        fail($sformatf("capacity: ray_ready stays low with %0d rays inside, under the %0d waiting rays of the requirements (listed miss)",
                       held, CAPACITY_LEAST));
      end
      drain();
      wait_core(60);
      snapshot_check(1'b1);
    endtask

  endclass

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main
    test_sequence tests;
    string        sequence_names [$];
    string        sequence_name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    seed_streams(seed);
    shadow_reset();
    reference_reset();
    phase = test_name;

    // The rate runs and the later tests are started here rather than in the
    // case list below, because the ECO revision's patch replaces that list
    // whole. A name may join several of these tests with '+', one after the
    // other, and ring_reset may join them, so that the design's list keeps
    // its twelve runs. The disable keeps the list from running after
    // finish_run, since after $finish Verilator goes on until the block waits.
    sequence_names.delete();
    sequence_name = "";
    foreach (test_name[i]) begin
      if (test_name[i] == "+") begin
        sequence_names.push_back(sequence_name);
        sequence_name = "";
      end else begin
        sequence_name = {sequence_name, test_name.substr(i, i)};
      end
    end
    sequence_names.push_back(sequence_name);
    if (sequence_names[0] inside {"rate_scan", "rate_burst", "rate_ones", "capacity",
                                  "idle_lowered", "run_length_skid", "snapshot_edge"}) begin
      tests = new();
      tests.l1_default();
      tests.ports_open();
      foreach (sequence_names[i]) begin
        phase = sequence_names[i];
        case (sequence_names[i])
          "rate_scan":       tests.test_rate_scan();
          "rate_burst":      tests.test_rate_burst();
          "rate_ones":       tests.test_rate_ones();
          "capacity":        tests.test_capacity();
          "idle_lowered":    begin cycle_limit = cycle + 20000; tests.test_idle_lowered();    end
          "run_length_skid": begin cycle_limit = cycle + 20000; tests.test_run_length_skid(); end
          "snapshot_edge":   begin cycle_limit = cycle + 30000; tests.test_snapshot_edge();   end
          "ring_reset":      begin cycle_limit = cycle + 60000; tests.test_ring_reset();      end
          default:           fail($sformatf("unknown test %s", sequence_names[i]));
        endcase
        tests.wait_core(20);
      end
      finish_run();
      disable main;
    end

    tests = new();
    tests.l1_default();
    tests.ports_open();
    case (test_name)
      "workload":     begin cycle_limit = 120000; tests.test_workload();     end
      "orders":       begin cycle_limit = 80000;  tests.test_orders();       end
      "bursts":       begin cycle_limit = 60000;  tests.test_bursts();       end
      "backpressure": begin cycle_limit = 60000;  tests.test_backpressure(); end
      "core_reset":   begin cycle_limit = 80000;  tests.test_core_reset();   end
      "ring_reset":   begin cycle_limit = 60000;  tests.test_ring_reset();   end
      "ring":         begin cycle_limit = 80000;  tests.test_ring();         end
      "ties":         begin cycle_limit = 60000;  tests.test_ties();         end
      "empty":        begin cycle_limit = 60000;  tests.test_empty();        end
      "random":       begin cycle_limit = 150000; tests.test_random();       end
      "models":       begin cycle_limit = 60000;  tests.test_models();       end
      "rate_miss":    begin cycle_limit = 60000;  tests.test_rate_miss();    end
`ifdef NF_BENCH_DEPOSIT
      "counters":     begin cycle_limit = 60000;  tests.test_counters();     end
`else
      "counters":     fail("test counters preloads registers inside the design and runs only on the RTL, built with +define+NF_BENCH_DEPOSIT");
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tests.wait_core(20);
    finish_run();
  end

endmodule
