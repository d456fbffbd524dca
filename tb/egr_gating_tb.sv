// Root clock-gate enables of the core groups held to their idle bounds.
`timescale 1ns/1ps

package egr_gating;

  localparam int GROUPS = 6;
  localparam int SCRUB_PERIOD = 64;              // core cycles between scrub visits
  localparam int WINDOW_CYCLES = 512 * SCRUB_PERIOD;

  string group_name [GROUPS] = '{"ingress", "queue", "buffer", "array", "txa", "txb"};
  int open_bound [GROUPS] = '{6, 0, 0, 0, 0, 0};  // open cycles in any 64

  bit counting;
  bit found [GROUPS];
  int window_cycles [GROUPS];
  int open_cycles [GROUPS];
  int most_open [GROUPS];

  function automatic int group_of(string path);
    for (int g = 0; g < GROUPS; g++) begin
      string key = {"u_gate_", group_name[g]};
      for (int i = 0; i + key.len() <= path.len(); i++)
        if (path.substr(i, i + key.len() - 1) == key)
          return g;
    end
    return -1;
  endfunction

  function automatic bit window_complete();
    for (int g = 0; g < GROUPS; g++)
      if (window_cycles[g] != WINDOW_CYCLES)
        return 0;
    return 1;
  endfunction

endpackage

// Bound to the kit's gating cell, so it finds the root gates both in the RTL
// hierarchy and in the flat netlist that the mutant runs build.
module egr_gate_probe (
  input wire clock,
  input wire enable
);

  import egr_gating::*;

  int group = -1;
  bit [SCRUB_PERIOD-1:0] history;

  initial begin
    group = group_of($sformatf("%m"));
    if (group >= 0)
      found[group] = 1;
  end

  // An unknown enable counts as open, so that X on the enable register cannot hide a wake.
  always @(posedge clock) begin
    if (group >= 0 && counting && window_cycles[group] < WINDOW_CYCLES) begin
      window_cycles[group]++;
      history = {history[SCRUB_PERIOD-2:0], enable !== 1'b0};
      if (history[0])
        open_cycles[group]++;
      if ($countones(history) > most_open[group]) begin
        most_open[group] = $countones(history);
        if (most_open[group] == open_bound[group] + 1)
          egr_gating_tb.bench.board.error($sformatf("%s gate enable high in %0d of the last %0d core cycles, bound %0d",
                                                    group_name[group], most_open[group], SCRUB_PERIOD,
                                                    open_bound[group]));
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 egr_gate_probe gate_probe (.clock(CLK), .enable(GATE));

module egr_gating_tb;

  import egr_gating::*;

  egr_tb bench ();

  // WINDOW
  bit reported;

  always @(posedge bench.core_clk) begin
    if (!counting && !reported && bench.steady_from_ns > 0.0) begin
      counting = 1;
      if (bench.test != "idle")
        bench.board.error($sformatf("gating bounds hold for the idle run only, not for %s", bench.test));
    end

    if (counting && !reported && window_complete()) begin
      counting = 0;
      reported = 1;
      for (int g = 0; g < GROUPS; g++)
        $display("gating %s: open %0d of %0d core cycles, at most %0d in any %0d (bound %0d)", group_name[g],
                 open_cycles[g], window_cycles[g], most_open[g], SCRUB_PERIOD, open_bound[g]);
    end
  end

  // Every group must have been found and measured over the whole window, else no bound was judged.
  final begin
    for (int g = 0; g < GROUPS; g++)
      if (!found[g] || window_cycles[g] != WINDOW_CYCLES)
        $display("ERROR gating %s: %s, %0d of %0d core cycles counted", group_name[g],
                 found[g] ? "gate found" : "no gate found", window_cycles[g], WINDOW_CYCLES);
    if (!reported)
      $display("BENCH FAIL");
  end

endmodule
