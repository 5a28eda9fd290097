// Four-state reset check of fundao_caf: both resets, then every output and gated clock known, every
// output idle, and STATUS known when read
`timescale 1ns/1ps

module xcheck_tb;

  // Half the core clock's period, from +period_ns (the 1.024 GHz grade's by default).
  real CORE_HALF = 0.48828125;
  real period_ns;
  initial if ($value$plusargs("period_ns=%f", period_ns)) CORE_HALF = period_ns / 2.0;
  localparam real HOST_HALF = 5.0;
  localparam int  RESET_NS  = 60;
  localparam int  CYCLES    = 50;
  localparam logic [15:0] ADDRESS_STATUS = 16'h000C;
  localparam int  ACCESS_LIMIT = 40;

  logic        core_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [2:0]  smp_seg = '0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic        res_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;

  wire         smp_ready;
  wire         res_valid;
  wire         res_last;
  wire  [63:0] res_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [19:0] scan_out;

  fundao_caf dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;

  // The host clock starts a third of a period late, so that its edges never meet the core's.
  initial begin
    #3.3;
    forever #(HOST_HALF) host_clk = ~host_clk;
  end

  int failures = 0;

  task automatic report_unknown(string name, logic [63:0] value, int width, int cycle);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
    string bits;
    if ($isunknown(value & mask)) begin
      bits = $sformatf("%b", value);
      $display("XCHECK unknown %s = %0d'b%s at cycle %0d", name, width, bits.substr(64 - width, 63), cycle);
      failures++;
    end
  endtask

  task automatic report_high(string name, logic value, int cycle);
    if (value === 1'b1) begin
      $display("XCHECK high %s at cycle %0d", name, cycle);
      failures++;
    end
  endtask

  // Outputs are sampled at the falling core edge, so that both domains have settled. The data
  // outputs res_data and reg_rdata have no reset: they count only with res_valid and reg_ack.
  task automatic check_outputs(int cycle);
    report_unknown("smp_ready", 64'(smp_ready), 1, cycle);
    report_unknown("res_valid", 64'(res_valid), 1, cycle);
    report_unknown("res_last", 64'(res_last), 1, cycle);
    report_unknown("reg_ack", 64'(reg_ack), 1, cycle);
    report_unknown("scan_out", 64'(scan_out), 20, cycle);
    report_high("smp_ready", smp_ready, cycle);
    report_high("res_valid", res_valid, cycle);
    report_high("res_last", res_last, cycle);
    report_high("reg_ack", reg_ack, cycle);
  endtask

  // gated clocks are judged from the release of the resets on
  logic judging = 1'b0;

  initial begin
    // resets
    #(RESET_NS);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    judging = 1'b1;

    // Only the first cycle of each kind of fault is printed, to keep a failing log short.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      if (failures == 0 || cycle == CYCLES - 1) begin
        check_outputs(cycle);
      end
    end
    // STATUS read
    // Its sticky flags (WEAK_SEEN from release 1.5 on) reach no output but the read data, so they
    // are judged through a read once the outputs are.
    @(posedge host_clk);
    #1;
    reg_addr = ADDRESS_STATUS;
    reg_req = 1'b1;
    for (int cycle = 0; cycle < ACCESS_LIMIT && reg_ack !== 1'b1; cycle++) begin
      @(posedge host_clk);
    end
    if (reg_ack !== 1'b1) begin
      $display("XCHECK noack STATUS read, no acknowledge in %0d host cycles", ACCESS_LIMIT);
      failures++;
    end else begin
      report_unknown("STATUS", 64'(reg_rdata), 32, CYCLES);
    end
    #1;
    reg_req = 1'b0;

    $display("XCHECK done %0d cycles, %0d faults", CYCLES, failures);
    $finish;
  end

endmodule

// Every clock gate's output is judged a little after each rising edge of its clock, while the
// gate passes or holds that edge. Only the first unknown edge of each gate is printed.
module xcheck_gate (
  input logic clk,
  input logic gated_clk
);

  bit reported = 1'b0;

  always @(posedge clk) begin
    #0.1;
    if (xcheck_tb.judging && !reported && $isunknown(gated_clk)) begin
      $display("XCHECK unknown %m.gated_clk at %0t", $time);
      xcheck_tb.failures++;
      reported = 1'b1;
    end
  end

endmodule

bind caf_clock_gate xcheck_gate u_xcheck (.clk(clk), .gated_clk(gated_clk));
