// Unit testbench of the reset synchronizer: assertion at once, release on the second edge
module tb_caf_reset_sync;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 1.0;
  localparam int RELEASE_EDGES = 2;

  logic clk = 1'b0;
  logic arst_n = 1'b1;
  logic rst_n;

  always #(PERIOD / 2) clk = ~clk;

  caf_reset_sync dut (
    .clk    (clk),
    .arst_n (arst_n),
    .rst_n  (rst_n)
  );

  int errors = 0;
  int assertions = 0;
  int releases = 0;

  // Every change of arst_n is placed away from the rising edge. A release on the edge itself
  // leaves the real first stage metastable, and in simulation only the event order decides it.
  realtime phases[] = '{0.05, 0.2, 0.35, 0.5, 0.65, 0.8, 0.95};

  task automatic fail(string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  task automatic drop(realtime phase, string label);
    @(posedge clk);
    #(phase);
    arst_n = 1'b0;
    #0.001;
    assertions++;
    if (rst_n !== 1'b0)
      fail($sformatf("%s: assertion at phase %0.2f ns: rst_n %b 1 ps later, expected 0", label,
                     phase, rst_n));
  endtask

  task automatic hold(int cycles, string label);
    repeat (cycles) begin
      @(posedge clk);
      #0.001;
      if (rst_n !== 1'b0)
        fail($sformatf("%s: rst_n %b at a clock edge while arst_n is low", label, rst_n));
    end
  endtask

  // rst_n must stay low at the first edge after the rise and be high from the second edge on
  task automatic rise(realtime phase, string label);
    @(posedge clk);
    #(phase);
    arst_n = 1'b1;
    #0.001;
    if (rst_n !== 1'b0)
      fail($sformatf("%s: rst_n %b before any edge, expected 0", label, rst_n));
    for (int count = 1; count <= RELEASE_EDGES + 3; count++) begin
      logic expected;
      @(posedge clk);
      #0.001;
      expected = count >= RELEASE_EDGES;
      if (rst_n !== expected)
        fail($sformatf("%s: rst_n %b after edge %0d, expected %b", label, rst_n, count, expected));
    end
    releases++;
  endtask

  initial begin
    string label;

    // first reset from an unknown state
    label = "power-up, release 0.60";
    drop(0.3, label);
    hold(3, label);
    rise(0.6, label);

    // every pair of assertion and release phases
    foreach (phases[a])
      foreach (phases[r]) begin
        label = $sformatf("assert %0.2f release %0.2f", phases[a], phases[r]);
        drop(phases[a], label);
        hold(1 + (a + r) % 3, label);
        rise(phases[r], label);
      end

    // a pulse shorter than a period, with no edge while arst_n is low
    foreach (phases[r])
      if (r > 0) begin
        label = $sformatf("pulse %0.2f to %0.2f", phases[r - 1], phases[r]);
        drop(phases[r - 1], label);
        #(phases[r] - phases[r - 1] - 0.001);
        arst_n = 1'b1;
        #0.001;
        if (rst_n !== 1'b0)
          fail($sformatf("%s: rst_n %b before any edge, expected 0", label, rst_n));
        for (int count = 1; count <= RELEASE_EDGES + 1; count++) begin
          @(posedge clk);
          #0.001;
          if (rst_n !== (count >= RELEASE_EDGES))
            fail($sformatf("%s: rst_n %b after edge %0d, expected %b", label, rst_n, count,
                           count >= RELEASE_EDGES));
        end
        releases++;
      end

    // a new assertion after the first edge of a release must start the count again
    foreach (phases[r]) begin
      label = $sformatf("assert again at phase %0.2f", phases[r]);
      drop(0.5, label);
      hold(2, label);
      @(posedge clk);
      #(phases[r]);
      arst_n = 1'b1;
      @(posedge clk);
      #(phases[r]);
      arst_n = 1'b0;
      #0.001;
      assertions++;
      if (rst_n !== 1'b0)
        fail($sformatf("%s: rst_n %b 1 ps after the assertion, expected 0", label, rst_n));
      hold(1, label);
      rise(phases[r], label);
    end

    $display("tb_caf_reset_sync: %0d assertions and %0d releases checked, %0d errors", assertions,
             releases, errors);
    if (errors == 0)
      $display("PASS tb_caf_reset_sync");
    else
      $display("FAIL tb_caf_reset_sync");
    $finish;
  end

endmodule
