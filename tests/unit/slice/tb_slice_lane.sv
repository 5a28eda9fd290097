// Lane testbench: dumps at the ends of the lane's range, checked bit for bit
`timescale 1ps / 1ps

module tb_slice_lane;

  localparam int BLOCK = 16;
  localparam int RANDOM_BLOCKS = 40;

  logic clk = 1'b0;
  always #488 clk = ~clk;

  logic                     flush = 1'b1;
  logic                     clear = 1'b1;
  logic signed [7:0]        sample_i = '0;
  logic signed [7:0]        sample_q = '0;
  logic                     rep_in_valid = 1'b0;
  logic                     rep_in_sow = 1'b0;
  logic                     rep_in_par = 1'b0;
  logic signed [7:0]        rep_in_i = '0;
  logic signed [7:0]        rep_in_q = '0;
  logic                     rep_valid;
  logic                     rep_sow;
  logic                     rep_par;
  logic signed [7:0]        rep_i;
  logic signed [7:0]        rep_q;
  logic                     dump_valid;
  logic                     dump_bank;
  logic [5:0]               dump_time;
  logic signed [15:0]       dump_i;
  logic signed [15:0]       dump_q;

  slice_lane u_dut (
    .clk          (clk),
    .replica_clk  (clk),
    .flush        (flush),
    .clear        (clear),
    .advance      (1'b1),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .rep_in_valid (rep_in_valid),
    .rep_in_sow   (rep_in_sow),
    .rep_in_par   (rep_in_par),
    .rep_in_i     (rep_in_i),
    .rep_in_q     (rep_in_q),
    .rep_valid    (rep_valid),
    .rep_sow      (rep_sow),
    .rep_par      (rep_par),
    .rep_i        (rep_i),
    .rep_q        (rep_q),
    .dump_valid   (dump_valid),
    .dump_bank    (dump_bank),
    .dump_time    (dump_time),
    .dump_i       (dump_i),
    .dump_q       (dump_q)
  );

  typedef struct {
    int x_i;
    int x_q;
    int r_i;
    int r_q;
  } pair_t;

  typedef struct {
    string      name;
    logic       bank;
    logic [5:0] time_index;
    int         d_i;
    int         d_q;
  } dump_t;

  dump_t expected[$];
  int    errors = 0;
  int    checked = 0;
  int    saturated = 0;
  int    lowest_i = 0;
  int    highest_q = 0;
  int    lowest_q = 0;

  function automatic int sat_16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // The sample meets the replica one edge after the replica enters the lane's register, so the
  // sample is driven one cycle behind it.
  task automatic send_block(pair_t pairs[BLOCK], string name, logic bank, int index, logic sow);
    int sum_i = 0;
    int sum_q = 0;
    dump_t dump;

    for (int k = 0; k < BLOCK; k++) begin
      @(negedge clk);
      rep_in_valid = 1'b1;
      rep_in_sow   = sow && k == 0;
      rep_in_par   = bank;
      rep_in_i     = 8'(pairs[k].r_i);
      rep_in_q     = 8'(pairs[k].r_q);
      @(negedge clk);
      rep_in_valid = 1'b0;
      rep_in_sow   = 1'b0;
      sample_i     = 8'(pairs[k].x_i);
      sample_q     = 8'(pairs[k].x_q);
      sum_i += pairs[k].x_i * pairs[k].r_i + pairs[k].x_q * pairs[k].r_q;
      sum_q += pairs[k].x_q * pairs[k].r_i - pairs[k].x_i * pairs[k].r_q;
    end

    dump.name       = name;
    dump.bank       = bank;
    dump.time_index = 6'(index);
    dump.d_i        = sat_16(sum_i >>> 4);
    dump.d_q        = sat_16(sum_q >>> 4);
    expected.push_back(dump);
  endtask

  function automatic void fill(ref pair_t pairs[BLOCK], input int x_i, x_q, r_i, r_q);
    foreach (pairs[k])
      pairs[k] = '{x_i, x_q, r_i, r_q};
  endfunction

  // dump check
  always @(posedge clk) begin
    dump_t want;

    if (dump_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR: dump at %0t with none expected", $time);
        errors++;
      end else begin
        want = expected.pop_front();
        if (dump_i !== 16'(want.d_i) || dump_q !== 16'(want.d_q) || dump_bank !== want.bank
            || dump_time !== want.time_index) begin
          $display("ERROR: %s: dump bank %b time %0d i %h q %h, expected bank %b time %0d i %h q %h",
                   want.name, dump_bank, dump_time, dump_i, dump_q, want.bank, want.time_index,
                   16'(want.d_i), 16'(want.d_q));
          errors++;
        end
        checked++;
        if (want.d_i == 32767 || want.d_i == -32768 || want.d_q == 32767 || want.d_q == -32768)
          saturated++;
        lowest_i  = want.d_i < lowest_i ? want.d_i : lowest_i;
        lowest_q  = want.d_q < lowest_q ? want.d_q : lowest_q;
        highest_q = want.d_q > highest_q ? want.d_q : highest_q;
      end
    end
  end

  initial begin
    pair_t pairs[BLOCK];
    int    index;

    repeat (3) @(negedge clk);
    flush = 1'b0;
    clear = 1'b0;

    for (int bank = 0; bank < 2; bank++) begin
      index = 0;

      // -128 on all four inputs: every product 32,768, the only way past 32,767
      fill(pairs, -128, -128, -128, -128);
      send_block(pairs, $sformatf("bank %0d, positive saturation", bank), bank, index++, 1'b1);

      // one product short of it
      pairs[BLOCK - 1].r_q = -127;
      send_block(pairs, $sformatf("bank %0d, below saturation", bank), bank, index++, 1'b0);

      // a full block between saturated ones
      fill(pairs, 127, 127, 127, 127);
      send_block(pairs, $sformatf("bank %0d, positive full scale", bank), bank, index++, 1'b0);
      fill(pairs, -128, -128, -128, -128);
      send_block(pairs, $sformatf("bank %0d, saturation again", bank), bank, index++, 1'b0);

      // the most negative dump_i and both ends of dump_q
      fill(pairs, -128, -128, 127, 127);
      send_block(pairs, $sformatf("bank %0d, lowest i", bank), bank, index++, 1'b0);
      fill(pairs, 127, -128, -128, -128);
      send_block(pairs, $sformatf("bank %0d, highest q", bank), bank, index++, 1'b0);
      fill(pairs, -128, -128, 127, -128);
      send_block(pairs, $sformatf("bank %0d, lowest q", bank), bank, index++, 1'b0);

      for (int block = 0; block < RANDOM_BLOCKS; block++) begin
        foreach (pairs[k])
          pairs[k] = '{$urandom_range(255) - 128, $urandom_range(255) - 128,
                       $urandom_range(255) - 128, $urandom_range(255) - 128};
        send_block(pairs, $sformatf("bank %0d, random block %0d", bank, block), bank, index++,
                   1'b0);
      end
    end

    repeat (10) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d dumps never came", expected.size());
      errors++;
    end
    $display("tb_slice_lane: %0d dumps checked, %0d saturated, dump_i down to %0d, dump_q %0d to %0d, %0d errors",
             checked, saturated, lowest_i, lowest_q, highest_q, errors);
    if (errors == 0)
      $display("PASS tb_slice_lane");
    else
      $display("FAIL tb_slice_lane");
    $finish;
  end

endmodule
