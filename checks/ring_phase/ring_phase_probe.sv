// ============================================================================
// ring_phase_probe.sv : ring clock edges against the next core edge
// ============================================================================
`timescale 1ns / 100fs

module ring_phase_probe (
  input logic clk,
  input logic ring_clk
);

  // The bench's time precision, 100 fs, in steps per ps
  localparam int STEPS_PER_PS = 10;

  string   test_name = "workload";
  realtime ring_time;
  realtime clk_time;
  bit      ring_waiting = 1'b0;
  bit      clk_seen     = 1'b0;
  longint  period_steps = 0;
  longint  edges        = 0;
  longint  least_steps  = 0;
  longint  most_steps   = 0;
  bit      phases [longint];

  initial begin
    void'($value$plusargs("test=%s", test_name));
  end

  function automatic longint steps_of(realtime span);
    return longint'(span * 1000.0 * STEPS_PER_PS);
  endfunction

  // ==========================================================================
  // Edges
  // ==========================================================================
  always @(posedge ring_clk) begin
    ring_time    = $realtime;
    ring_waiting = 1'b1;
  end

  // A ring edge in the same step as a core edge that ran first is folded
  // back to phase 0 by the period.
  always @(posedge clk) begin
    longint phase;
    if (clk_seen) begin
      period_steps = steps_of($realtime - clk_time);
    end
    clk_time = $realtime;
    clk_seen = 1'b1;
    if (ring_waiting && period_steps > 0) begin
      phase = steps_of($realtime - ring_time) % period_steps;
      if (edges == 0 || phase < least_steps) begin
        least_steps = phase;
      end
      if (edges == 0 || phase > most_steps) begin
        most_steps = phase;
      end
      phases[phase / STEPS_PER_PS] = 1'b1;
      edges++;
    end
    ring_waiting = 1'b0;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================
  // The largest gap is taken between neighbouring whole-ps phases and across
  // the end of the period. The phases are also printed as ranges, so that
  // the check can join the phases of several runs.
  final begin
    longint period_ps;
    longint first;
    longint last;
    longint previous;
    longint range_start;
    longint largest_gap;
    string  ranges;
    period_ps   = period_steps / STEPS_PER_PS;
    largest_gap = period_ps;
    ranges      = "";
    if (phases.first(first) && phases.last(last)) begin
      largest_gap = first + period_ps - last;
      previous    = first;
      range_start = first;
      foreach (phases[phase]) begin
        if (phase - previous > largest_gap) begin
          largest_gap = phase - previous;
        end
        if (phase - previous > 1) begin
          ranges      = {ranges, $sformatf("%0d-%0d,", range_start, previous)};
          range_start = phase;
        end
        previous = phase;
      end
      ranges = {ranges, $sformatf("%0d-%0d", range_start, last)};
    end
    $display("RING PHASE test=%s edges=%0d distinct_ps=%0d min_ps=%0.1f max_ps=%0.1f largest_gap_ps=%0d period_ps=%0d",
             test_name, edges, phases.num(), real'(least_steps) / STEPS_PER_PS, real'(most_steps) / STEPS_PER_PS,
             largest_gap, period_ps);
    $display("RING PHASE RANGES test=%s ps=%s", test_name, ranges);
  end

endmodule

bind node_fetcher_tb ring_phase_probe ring_phase (
  .clk      (clk),
  .ring_clk (ring_clk)
);
