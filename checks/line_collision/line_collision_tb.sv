// ============================================================================
// line_collision_tb.sv : line return at the last pair of the line before
// ============================================================================
`timescale 1ns/1ps

module line_collision_tb;

  // ==========================================================================
  // Figures of the interface description
  // ==========================================================================
  localparam int CREDIT_CAP      = 8;
  localparam int LINE_SLOTS      = 64;
  localparam int LINE_TO_PAIR    = 5;
  localparam int FIRST_CREDIT    = 8;
  localparam int RUN_LENGTH_LOW  = 16;
  localparam int RUN_LENGTH_HIGH = 48;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] RUN_LEN = 8'h01;

  // ==========================================================================
  // Cases
  // ==========================================================================
  // Line n returns 0 to 4 cycles before the last pair of line n-1 leaves. In
  // a quiet case line n-1 is alone in the pairing path. In a burst case line
  // n is the sixth line of a return burst whose earlier lines wait in staging
  // until their pairs are let go. In a backlog case staging fills behind the
  // held pair output, a return burst then waits in the line buffer while
  // staging drains, and line n arrives while that backlog is read out.
  localparam int QUIET         = 0;
  localparam int BURST         = 1;
  localparam int BACKLOG       = 2;

  localparam int OFFSETS       = 5;
  localparam int ROUNDS        = 3;
  localparam int BURST_BEFORE  = 5;
  localparam int BURST_AFTER   = 3;
  localparam int FILL_LINES    = 7;
  localparam int BACKLOG_LINES = CREDIT_CAP;
  localparam int BACKLOG_AFTER = 2;

  // Line n-1 of a burst case arrives this many cycles before line n, less
  // the offset, so that its pairs can reach the output at the line-to-pair
  // bound
  localparam int BURST_GAP     = LINE_TO_PAIR + 1;

  // Idle cycles ahead of a quiet case
  localparam int SETTLE        = 8;

  // Longest wait for a case's requests and credits
  localparam int CASE_WAIT     = 2000;

  // Cycles after the last pair in which nothing more may leave
  localparam int TAIL_CYCLES   = 200;

  localparam longint CYCLE_LIMIT = 100000;
  localparam longint NEVER       = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int     MAX_ERRORS  = 10;

  // How a line is sent. A free line goes once every earlier pair has left,
  // a timed line from its earliest edge on, an exact line at that edge only.
  localparam int FREE  = 0;
  localparam int TIMED = 1;
  localparam int EXACT = 2;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  longint cycle = 0;

  initial begin : core_clock
    real period_ns;
    int  period_ps;
    int  high_ps;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // The ring clock is offset from the core clock's grid so that the two
  // never share an edge
  initial begin : ring_clock
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // ==========================================================================
  // Rays, lines and their data
  // ==========================================================================
  typedef struct {
    int     line;
    int     kind;
    int     offset;
    longint arrival;
    longint last_pair_edge;
    longint first_pair_edge;
  } case_t;

  case_t cases [$];

  int     line_rays       [$];
  int     line_case       [$];
  int     line_first      [$];
  int     line_mode       [$];
  longint line_earliest   [$];
  longint line_edge       [$];
  int     ray_line        [$];
  longint pair_not_before [$];
  longint pair_edge       [$];
  bit     ray_seen        [$];

  function automatic logic [23:0] line_address(int line);
    return 24'h40_0000 + 24'(line) * 24'h105;
  endfunction

  // Every word holds the line's address and the word's number
  function automatic logic [1023:0] node_line(int line);
    logic [1023:0] data;
    for (int word = 0; word < 32; word++) begin
      data[32*word +: 32] = {line_address(line), 8'(word)};
    end
    return data;
  endfunction

  function automatic logic [1023:0] junk_line(longint value);
    logic [1023:0] data;
    for (int word = 0; word < 32; word++) begin
      data[32*word +: 32] = {8'hBD, 24'(value)};
    end
    return data;
  endfunction

  // Ray ID is the ray's number, the traversal state a pattern of it
  function automatic logic [63:0] ray_word(int ray);
    logic [25:0] state;
    state = 26'h2A0_0000 ^ (26'(ray) * 26'd2731);
    return {state, 14'(ray), line_address(ray_line[ray])};
  endfunction

  function automatic int add_line(int rays, int mode);
    int line;
    line = line_rays.size();
    line_rays.push_back(rays);
    line_case.push_back(cases.size());
    line_first.push_back(ray_line.size());
    line_mode.push_back(mode);
    line_earliest.push_back(mode == FREE ? 0 : NEVER);
    line_edge.push_back(-1);
    for (int ray = 0; ray < rays; ray++) begin
      ray_line.push_back(line);
      pair_not_before.push_back(0);
      pair_edge.push_back(-1);
      ray_seen.push_back(1'b0);
    end
    return line;
  endfunction

  function automatic int last_pair(int line);
    return line_first[line] + line_rays[line] - 1;
  endfunction

  // ==========================================================================
  // Failures
  // ==========================================================================
  int    error_count = 0;
  string phase       = "start-up";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR cycle %0d (%0.3f ns, %s): %s", cycle, $realtime, phase, message);
    end
  endfunction

  function automatic void finish_run(int cases_done);
    if (error_count == 0) begin
      $display("COLLISION PASS cases=%0d", cases_done);
    end else begin
      $display("COLLISION FAIL errors=%0d cases=%0d, the first errors above", error_count, cases_done);
      $error("line_collision_tb failed");
    end
    $finish;
  endfunction

  // ==========================================================================
  // Core side: ray source, L1 and pair sink
  // ==========================================================================
  bit     started        = 1'b0;
  longint core_start     = -1;
  int     rays_sent      = 0;
  int     requests       = 0;
  int     lines_sent     = 0;
  int     pairs_done     = 0;
  int     unused_credits = 0;
  int     credits        = 0;

  always @(posedge clk) begin : core_edge
    bit          ray_transfer;
    bit          request_transfer;
    bit          pair_transfer;
    bit          credit_pulse;
    int          line;
    int          ray;
    int          expected;
    logic [63:0] ray_part;

    cycle++;
    ray_transfer     = ray_valid && ray_ready === 1'b1;
    request_transfer = req_valid === 1'b1 && req_ready;
    pair_transfer    = pair_valid === 1'b1 && pair_ready;
    credit_pulse     = line_credit === 1'b1;

    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("ran past %0d cycles", CYCLE_LIMIT));
      finish_run(0);
    end

    // Outputs known once the core is out of reset
    if (started && cycle > core_start + 2) begin
      if ($isunknown({ray_ready, req_valid, line_credit, pair_valid})) begin
        fail($sformatf("unknown control output: ray_ready=%b req_valid=%b line_credit=%b pair_valid=%b",
                       ray_ready, req_valid, line_credit, pair_valid));
      end
    end

    // Credits, checked against the cap
    if (started && credit_pulse) begin
      credits++;
      unused_credits++;
    end
    if (started && core_start >= 0 && credits == 0 && cycle > core_start + 3 + FIRST_CREDIT) begin
      fail($sformatf("no credit within %0d cycles after the core reset", FIRST_CREDIT));
      core_start = -1;
    end
    if (line_valid) begin
      line_edge[lines_sent] = cycle;
      lines_sent++;
      unused_credits--;
    end
    if (unused_credits > CREDIT_CAP) begin
      fail($sformatf("%0d credits unused at the L1, at most %0d allowed", unused_credits, CREDIT_CAP));
    end

    // Requests, one for each line in order
    if (request_transfer) begin
      if (requests >= line_rays.size()) begin
        fail($sformatf("request %0d for address %06h, only %0d lines have rays", requests, req_addr, line_rays.size()));
      end else if (req_addr !== line_address(requests)) begin
        fail($sformatf("request %0d for address %06h, expected %06h", requests, req_addr, line_address(requests)));
      end
      requests++;
    end

    // Pairs in line order. Rays of one line may leave in any order among
    // themselves, because the tie rule between runs differs between
    // revisions and a line's rays can be split over two runs.
    if (pair_transfer) begin
      if (pairs_done >= ray_line.size()) begin
        fail($sformatf("pair %0d with ray %016h after the last expected pair", pairs_done, pair_data[63:0]));
      end else if ($isunknown(pair_data)) begin
        fail($sformatf("pair %0d of line %0d (case %0d) has unknown bits: ray %016h",
                       pairs_done, ray_line[pairs_done], line_case[ray_line[pairs_done]], pair_data[63:0]));
      end else begin
        expected = ray_line[pairs_done];
        ray_part = pair_data[63:0];
        ray      = int'(ray_part[37:24]);
        if (ray >= ray_line.size() || ray_part !== ray_word(ray)) begin
          fail($sformatf("pair %0d carries ray %016h, which was never sent", pairs_done, ray_part));
        end else if (ray_seen[ray]) begin
          fail($sformatf("pair %0d carries ray %0d a second time", pairs_done, ray));
        end else if (ray_line[ray] != expected) begin
          fail($sformatf("pair %0d carries ray %0d of line %0d, expected a ray of line %0d",
                         pairs_done, ray, ray_line[ray], expected));
        end else begin
          ray_seen[ray] = 1'b1;
        end
        if (pair_data[1087:64] !== node_line(expected)) begin
          fail($sformatf("pair %0d of line %0d (case %0d, slot %0d, address %06h) carries line data of address %06h, word 31 %h",
                         pairs_done, expected, line_case[expected], expected % LINE_SLOTS, line_address(expected),
                         pair_data[95:72], pair_data[1087:1056]));
        end
      end
      if (pairs_done < pair_edge.size()) begin
        pair_edge[pairs_done] = cycle;
      end
      pairs_done++;
    end

    // Ray source
    if (ray_transfer) begin
      rays_sent++;
    end
    if (started && rays_sent < ray_line.size()) begin
      ray_valid <= 1'b1;
      ray_data  <= ray_word(rays_sent);
    end else begin
      ray_valid <= 1'b0;
      ray_data  <= '0;
    end

    // L1, holding each line until its send rule allows it
    req_ready <= started;
    line = lines_sent;
    if (started && line < line_rays.size()) begin
      if (line < requests && unused_credits > 0
          && (line_mode[line] == FREE ? pairs_done >= line_first[line] : cycle + 1 >= line_earliest[line])) begin
        line_valid <= 1'b1;
        line_data  <= node_line(line);
      end else begin
        if (line_mode[line] == EXACT && cycle + 1 == line_earliest[line]) begin
          fail($sformatf("line %0d is due at edge %0d with %0d requests and %0d unused credits",
                         line, cycle + 1, requests, unused_credits));
        end
        line_valid <= 1'b0;
        line_data  <= junk_line(cycle);
      end
    end else begin
      line_valid <= 1'b0;
      line_data  <= junk_line(cycle);
    end

    // Pair sink, holding a pair until its release edge
    if (started && pairs_done < pair_not_before.size()) begin
      pair_ready <= cycle + 1 >= pair_not_before[pairs_done];
    end else begin
      pair_ready <= started;
    end
  end

  // ==========================================================================
  // Ring
  // ==========================================================================
  logic [31:0] ring_result;
  int          ring_bytes = 0;

  always @(posedge ring_clk) begin : ring_capture
    if (ring_out_valid === 1'b1 && ring_bytes < 4) begin
      ring_result[8*ring_bytes +: 8] = ring_out_data;
      ring_bytes++;
    end
  end

  // A four-byte frame to the first node, bytes on consecutive ring cycles
  task automatic ring_frame(input logic [31:0] frame, output logic [31:0] result);
    ring_bytes = 0;
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8*index +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    repeat (3) @(negedge ring_clk);
    if (ring_bytes != 4 || ring_result[15:8] != 8'h80) begin
      fail($sformatf("ring frame %08h came back as %0d bytes %08h", frame, ring_bytes, ring_result));
    end
    result = ring_result;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    logic [31:0] result;
    ring_frame({8'h00, address, 8'h00, 8'h00}, result);
    data = result[31:24];
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic give_up(string message);
    fail(message);
    finish_run(0);
  endtask

  // Both resets low, the ring released first, then the core, as at power-up
  task automatic power_up();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    @(negedge clk);
    rst_n      = 1'b1;
    started    = 1'b1;
    core_start = cycle;
  endtask

  // Configuration loaded, intake enabled, run length in its legal range
  task automatic configure();
    logic [7:0] data;
    longint     deadline;
    deadline = cycle + 2000;
    while (ray_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle > deadline) begin
        give_up("ray_ready never rose after the start-up resets");
      end
    end
    ring_read(CONTROL, data);
    if (data !== 8'h01) begin
      fail($sformatf("CONTROL reads %02h after reset, expected 01", data));
    end
    ring_read(RUN_LEN, data);
    if ($isunknown(data) || int'(data) < RUN_LENGTH_LOW || int'(data) > RUN_LENGTH_HIGH) begin
      fail($sformatf("RUN_LEN reads %02h after reset, outside %0d to %0d", data, RUN_LENGTH_LOW, RUN_LENGTH_HIGH));
    end
  endtask

  // Waits, at falling edges, until every pair before the given one has left
  // and the L1 holds the requests up to the given line and enough credits
  task automatic wait_for(int pair, int line, int least_credits, bit pair_offered);
    longint deadline;
    deadline = cycle + CASE_WAIT;
    while (!(pairs_done == pair && requests > line && unused_credits >= least_credits
             && (!pair_offered || pair_valid === 1'b1))) begin
      @(negedge clk);
      if (cycle > deadline) begin
        give_up($sformatf("waiting for pair %0d, request %0d and %0d credits: %0d pairs, %0d requests, %0d credits",
                          pair, line, least_credits, pairs_done, requests, unused_credits));
      end
    end
  endtask

  // The core process drives an edge's inputs at the edge before, so the
  // first edge that a falling edge can still schedule is two edges on
  function automatic longint next_free_edge();
    return cycle + 2;
  endfunction

  task automatic quiet_case(int index);
    int     line;
    int     last;
    longint arrival;
    line = cases[index].line;
    last = last_pair(line - 1);
    wait_for(last, line, 1, 1'b1);
    repeat (SETTLE) @(negedge clk);
    arrival               = next_free_edge();
    line_earliest[line]   = arrival;
    pair_not_before[last] = arrival + cases[index].offset;
  endtask

  task automatic burst_case(int index);
    int     line;
    int     first_line;
    int     last;
    int     staged;
    longint start;
    longint arrival;
    line       = cases[index].line;
    first_line = line - BURST_BEFORE;
    last       = last_pair(line - 1);
    staged     = last - line_first[first_line];
    wait_for(line_first[first_line], line + BURST_AFTER, BURST_BEFORE + 1, 1'b0);
    start   = next_free_edge();
    arrival = start + BURST_BEFORE - 1 + BURST_GAP - cases[index].offset;
    for (int earlier = 0; earlier < BURST_BEFORE; earlier++) begin
      line_earliest[first_line + earlier] = start + earlier;
    end
    line_earliest[line] = arrival;
    for (int later = 1; later <= BURST_AFTER; later++) begin
      line_earliest[line + later] = arrival + later;
    end

    // The staged pairs are let go so that, leaving back to back, they are
    // gone two cycles before the last pair of line n-1, a cycle of slack
    for (int pair = line_first[first_line]; pair < last; pair++) begin
      pair_not_before[pair] = arrival + cases[index].offset - staged - 1;
    end
    pair_not_before[last] = arrival + cases[index].offset;
  endtask

  task automatic backlog_case(int index);
    int     line;
    int     fill_line;
    int     backlog_line;
    int     trigger;
    int     last;
    longint start;
    longint arrival;
    longint deadline;
    line         = cases[index].line;
    backlog_line = line - BACKLOG_LINES;
    fill_line    = backlog_line - FILL_LINES;
    last         = last_pair(line - 1);

    // Staging filled behind the held pair output
    wait_for(line_first[fill_line], line + BACKLOG_AFTER, 1, 1'b0);
    start = next_free_edge();
    for (int fill = 0; fill < FILL_LINES; fill++) begin
      line_earliest[fill_line + fill] = start;
    end
    deadline = cycle + CASE_WAIT;
    while (!(lines_sent == backlog_line && unused_credits >= BACKLOG_LINES)) begin
      @(negedge clk);
      if (cycle > deadline) begin
        give_up($sformatf("%0d of %0d fill lines sent, %0d credits", lines_sent - fill_line, FILL_LINES, unused_credits));
      end
    end
    repeat (SETTLE) @(negedge clk);

    // Backlog lines back to back while the held pairs leave
    start = next_free_edge();
    for (int backlog = 0; backlog < BACKLOG_LINES; backlog++) begin
      line_earliest[backlog_line + backlog] = start + backlog;
    end
    for (int pair = line_first[fill_line]; pair < line_first[backlog_line]; pair++) begin
      pair_not_before[pair] = start;
    end

    // Line n follows the pair of line n-2-offset, which leaves the last pair
    // of line n-1 a cycle of slack when the backlog's pairs leave back to back
    trigger = last_pair(line - 2 - cases[index].offset);
    while (pairs_done <= trigger) begin
      @(negedge clk);
      if (cycle > deadline + CASE_WAIT) begin
        give_up($sformatf("pair %0d never left, %0d pairs", trigger, pairs_done));
      end
    end
    arrival               = next_free_edge();
    line_earliest[line]   = arrival;
    pair_not_before[last] = arrival + cases[index].offset;
    for (int later = 1; later <= BACKLOG_AFTER; later++) begin
      line_earliest[line + later] = arrival + later;
    end
  endtask

  // Lines of the run: free lines between the cases, each case's own lines
  // held until its turn
  task automatic plan();
    int line;
    void'(add_line(2, FREE));
    void'(add_line(2, FREE));
    for (int round = 0; round < ROUNDS; round++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        for (int spacer = 0; spacer <= (round + offset) % 3; spacer++) begin
          void'(add_line(1 + spacer % 2, FREE));
        end
        void'(add_line(3, FREE));
        line = add_line(1 + offset % 2, EXACT);
        cases.push_back('{line: line, kind: QUIET, offset: offset, arrival: -1, last_pair_edge: -1, first_pair_edge: -1});

        void'(add_line(1, FREE));
        for (int earlier = 1; earlier < BURST_BEFORE; earlier++) begin
          void'(add_line(1, EXACT));
        end
        void'(add_line(2, EXACT));
        line = add_line(1 + round % 2, EXACT);
        for (int later = 1; later <= BURST_AFTER; later++) begin
          void'(add_line(1, TIMED));
        end
        cases.push_back('{line: line, kind: BURST, offset: offset, arrival: -1, last_pair_edge: -1, first_pair_edge: -1});

        void'(add_line(1, FREE));
        for (int fill = 0; fill < FILL_LINES; fill++) begin
          void'(add_line(1, TIMED));
        end
        for (int backlog = 0; backlog < BACKLOG_LINES; backlog++) begin
          void'(add_line(1, EXACT));
        end
        line = add_line(1 + (round + offset) % 2, EXACT);
        for (int later = 1; later <= BACKLOG_AFTER; later++) begin
          void'(add_line(1, TIMED));
        end
        cases.push_back('{line: line, kind: BACKLOG, offset: offset, arrival: -1, last_pair_edge: -1, first_pair_edge: -1});
      end
    end
    void'(add_line(2, FREE));
    void'(add_line(1, FREE));

    // Pairs held until their case starts
    foreach (cases[index]) begin
      line = cases[index].line;
      case (cases[index].kind)
        BURST: begin
          for (int pair = line_first[line - BURST_BEFORE]; pair <= last_pair(line - 1); pair++) begin
            pair_not_before[pair] = NEVER;
          end
        end
        BACKLOG: begin
          for (int pair = line_first[line - BACKLOG_LINES - FILL_LINES]; pair < line_first[line - BACKLOG_LINES]; pair++) begin
            pair_not_before[pair] = NEVER;
          end
          pair_not_before[last_pair(line - 1)] = NEVER;
        end
        default: begin
          pair_not_before[last_pair(line - 1)] = NEVER;
        end
      endcase
    end
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      QUIET:   return "quiet  ";
      BURST:   return "burst  ";
      default: return "backlog";
    endcase
  endfunction

  // A line that arrives with no earlier pair waiting and the output ready
  // gives its first pair within the line-to-pair bound
  function automatic void check_line_to_pair();
    int     first;
    longint arrival;
    foreach (line_edge[line]) begin
      first   = line_first[line];
      arrival = line_edge[line];
      if (arrival >= 0 && (first == 0 || pair_edge[first - 1] <= arrival) && pair_not_before[first] <= arrival + 1
          && (pair_edge[first] < 0 || pair_edge[first] - arrival > LINE_TO_PAIR)) begin
        fail($sformatf("the first pair of line %0d (case %0d) left at edge %0d, over %0d cycles after the line at edge %0d",
                       line, line_case[line], pair_edge[first], LINE_TO_PAIR, arrival));
      end
    end
  endfunction

  // Offsets reached
  function automatic int check_cases();
    int     done;
    int     line;
    longint arrival;
    done = 0;
    foreach (cases[index]) begin
      line    = cases[index].line;
      arrival = line_edge[line];
      cases[index].arrival         = arrival;
      cases[index].last_pair_edge  = pair_edge[last_pair(line - 1)];
      cases[index].first_pair_edge = pair_edge[line_first[line]];
      $display("CASE %2d %s line=%0d slot=%0d offset=%0d arrival=%0d previous_last_pair=+%0d first_pair=+%0d",
               index, kind_name(cases[index].kind), line, line % LINE_SLOTS, cases[index].offset, arrival,
               cases[index].last_pair_edge - arrival, cases[index].first_pair_edge - arrival);
      if (arrival < 0 || cases[index].last_pair_edge - arrival != cases[index].offset) begin
        fail($sformatf("case %0d: line %0d arrived at edge %0d and the last pair of line %0d left at edge %0d, not %0d edges later",
                       index, line, arrival, line - 1, cases[index].last_pair_edge, cases[index].offset));
      end else begin
        done++;
      end
    end
    return done;
  endfunction

  initial begin : stimulus
    longint deadline;
    int     done;

    plan();
    power_up();
    phase = "configuration";
    configure();

    foreach (cases[index]) begin
      phase = $sformatf("setting up case %0d", index);
      case (cases[index].kind)
        QUIET:   quiet_case(index);
        BURST:   burst_case(index);
        default: backlog_case(index);
      endcase
    end

    // Every ray leaves once, and nothing after the last pair
    phase    = "drain";
    deadline = cycle + CASE_WAIT;
    while (pairs_done < ray_line.size()) begin
      @(negedge clk);
      if (cycle > deadline) begin
        give_up($sformatf("%0d of %0d pairs left", pairs_done, ray_line.size()));
      end
    end
    phase = "tail";
    repeat (TAIL_CYCLES) begin
      @(negedge clk);
      if (pair_valid !== 1'b0 || req_valid !== 1'b0) begin
        fail($sformatf("pair_valid=%b req_valid=%b after the last pair", pair_valid, req_valid));
        break;
      end
    end
    if (requests != line_rays.size() || lines_sent != line_rays.size()) begin
      fail($sformatf("%0d requests and %0d lines for %0d lines", requests, lines_sent, line_rays.size()));
    end
    foreach (ray_seen[ray]) begin
      if (!ray_seen[ray]) begin
        fail($sformatf("ray %0d of line %0d never left", ray, ray_line[ray]));
      end
    end

    phase = "cases";
    check_line_to_pair();
    done  = check_cases();
    $display("lines=%0d rays=%0d credits=%0d cycles=%0d", line_rays.size(), ray_line.size(), credits, cycle);
    finish_run(done);
  end

endmodule
