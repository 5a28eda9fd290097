// Share of cycles in which each clock gate is open, on one run of the bench: bound into every
// caf_clock_gate, it counts the rising edges of the free clock with the enable high and prints
// one line a gate when the run ends. A measurement for the power budget, not a check.

module caf_gate_duty (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned open = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1)
      open <= open + 1;
  end

  final $display("DUTY %m %0d %0d", open, cycles);

endmodule

bind caf_clock_gate caf_gate_duty u_duty (.clk(clk), .enable(enable));
