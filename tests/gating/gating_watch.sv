// Clock gate checkers

package gating_tally;

  localparam int KINDS = 28;

  localparam string LABEL [KINDS] = '{
    "mem_cturn.u_read_gate",
    "mem_cturn.u_write_gate",
    "mem_cturn.u_data_gate",
    "mem_stage.u_read_gate",
    "mem_stage.u_write_gate",
    "mem_stage.u_data_gate",
    "mem_surface.u_macro_gate",
    "mem_surface.u_data_gate",
    "slice_lane.u_sum_gate",
    "slice_butterfly.u_first_gate",
    "slice_butterfly.u_pair_gate",
    "slice_butterfly.u_write_gate",
    "slice_butterfly.u_quad_gate",
    "slice_peak.u_abs_gate",
    "slice_peak.u_read_gate",
    "lag_slice.u_replica_gate",
    "caf_preamble.g_word[W].u_gate",
    "caf_merger.u_exponent_gate",
    "caf_merger_buffer.g_entry[K].u_gate",
    "schedule: mem_cturn.u_read_gate",
    "schedule: mem_cturn.u_data_gate",
    "schedule: mem_stage.u_read_gate",
    "schedule: mem_stage.u_data_gate",
    "schedule: mem_stage.u_write_gate",
    "schedule: slice_butterfly.u_first_gate",
    "schedule: slice_butterfly.u_pair_gate",
    "schedule: slice_butterfly.u_write_gate",
    "schedule: slice_butterfly.u_quad_gate"
  };

  // totals over the gates of a kind
  int unsigned     gates     [KINDS] = '{default: 0};
  int unsigned     both_ways [KINDS] = '{default: 0};
  longint unsigned pulses    [KINDS] = '{default: 0};
  longint unsigned cycles    [KINDS] = '{default: 0};
  int unsigned     faults    [KINDS] = '{default: 0};

  int unsigned reported = 0;
  int unsigned unseen   = 0;
  int unsigned live     = 0;

  localparam int REPORT_LIMIT = 5;

endpackage

// One gate. At each rising edge of the free clock we take the unit's own condition for the
// gate to be open, and by the falling edge the gated clock must have pulsed once if it holds
// and not at all if it does not. LAG delays the condition by that many edges, for the read
// data registers that load in the cycle after a read.
module gating_watch #(
  parameter int    KIND  = 0,
  parameter string GATE  = "",
  parameter string BLOCK = "",
  parameter int    INDEX = -1,
  parameter int    DEPTH = 1,
  parameter int    LAG   = 0
) (
  input logic clk,
  input logic rst_n,
  input logic open_when,
  input logic gated_clk
);

  // The fault times are printed in ns, whatever the bench's own time unit.
  timeunit 1ns;
  timeprecision 1ps;

  import gating_tally::*;

  string name;

  // arming
  // We judge only once the unit's reset has been seen low at four edges, so that our own
  // condition pipeline and the unit's unreset flops have settled from a random start.
  int unsigned reset_edges = 0;
  bit          judge = 1'b0;
  logic [3:0]  history = '0;
  logic        want_open = 1'b0;

  always @(posedge clk) begin
    judge     <= reset_edges >= 4;
    want_open <= (LAG == 0) ? open_when : history[LAG-1];
    history   <= {history[2:0], open_when};
    if (rst_n === 1'b0 && reset_edges < 4)
      reset_edges <= reset_edges + 1;
  end

  // pulses of the gated clock
  int unsigned pulse_count = 0;
  int unsigned pulse_count_before = 0;

  always @(posedge gated_clk)
    pulse_count <= pulse_count + 1;

  // verdict of each cycle
  int unsigned seen_open = 0;
  int unsigned seen_shut = 0;
  int unsigned gate_pulses = 0;
  int unsigned gate_cycles = 0;

  function automatic void fault(input string what);
    faults[KIND]++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $error("GATING %s: %s at %0.3f ns", name, what, $realtime);
      if (reported == REPORT_LIMIT)
        $display("GATING further faults are counted, not reported");
    end
  endfunction

  always @(negedge clk) begin
    int unsigned delta;
    delta = pulse_count - pulse_count_before;
    pulse_count_before = pulse_count;
    if (judge) begin
      gate_cycles++;
      gate_pulses += delta;
      if (want_open === 1'b1) begin
        seen_open++;
        if (delta != 1)
          fault($sformatf("%0d pulses in a cycle that uses the gated clock", delta));
      end else if (want_open === 1'b0) begin
        seen_shut++;
        if (delta != 0)
          fault($sformatf("%0d pulses in an idle cycle", delta));
      end else begin
        fault("the unit's condition is unknown");
      end
    end
  end

  // gate name from the bound instance's place
  // The locals stay outside the block, since a block with declarations is a scope of its own
  // in some simulators and would lengthen %m.
  string path;
  int    cut;

  initial begin
    path = $sformatf("%m");
    cut = path.len();
    for (int level = 0; level < DEPTH; level++) begin
      cut--;
      while (cut > 0 && path[cut] != ".")
        cut--;
    end
    if (INDEX >= 0)
      name = $sformatf("%s.%s[%0d].%s", path.substr(0, cut - 1), BLOCK, INDEX, GATE);
    else
      name = $sformatf("%s.%s", path.substr(0, cut - 1), GATE);
    live++;
  end

  // end of run
  final begin
    gates[KIND]++;
    pulses[KIND] += gate_pulses;
    cycles[KIND] += gate_cycles;
    if (seen_open != 0 && seen_shut != 0) begin
      both_ways[KIND]++;
    end else begin
      unseen++;
      if (unseen <= REPORT_LIMIT)
        $error("GATING %s: never seen both open and shut (%0d open, %0d shut cycles of %0d judged)",
               name, seen_open, seen_shut, gate_cycles);
    end
    live--;
    if (live == 0 && unseen > REPORT_LIMIT)
      $error("GATING %0d more gates never seen both open and shut", unseen - REPORT_LIMIT);
    if (live == 0 && $test$plusargs("gating_report")) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        if (gates[kind] != 0)
          $display("GATING SUMMARY %s: %0d gates, %0d seen open and shut, %0d pulses in %0d cycles checked, %0d faults",
                   LABEL[kind], gates[kind], both_ways[kind], pulses[kind], cycles[kind], faults[kind]);
      end
    end
  end

endmodule

// The preamble store's 32 word gates
module gating_preamble_watch (
  input logic       clk,
  input logic       rst_n,
  input logic       we,
  input logic [4:0] addr
);

  for (genvar w = 0; w < 32; w++) begin : g_word
    gating_watch #(
      .KIND  (16),
      .GATE  ("u_gate"),
      .BLOCK ("g_word"),
      .INDEX (w),
      .DEPTH (3)
    ) u_watch (
      .clk       (clk),
      .rst_n     (rst_n),
      .open_when (!rst_n || (we && addr == 5'(w))),
      .gated_clk (caf_preamble.g_word[w].word_clk)
    );
  end

endmodule

// The readout buffer's entry gates
module gating_buffer_watch #(
  parameter int ENTRIES = 1,
  parameter int INDEX   = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             write,
  input logic [INDEX-1:0] write_index
);

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    gating_watch #(
      .KIND  (18),
      .GATE  ("u_gate"),
      .BLOCK ("g_entry"),
      .INDEX (k),
      .DEPTH (3)
    ) u_watch (
      .clk       (clk),
      .rst_n     (rst_n),
      .open_when (write && write_index == INDEX'(k)),
      .gated_clk (caf_merger_buffer.g_entry[k].entry_clk)
    );
  end

endmodule
