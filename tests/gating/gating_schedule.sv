// FFT gates against the FFT's own schedule

// The checkers of gating_binds.sv take each gate's condition from its unit's enable, so an enable
// that is high too often passes them, and a macro read that no word uses costs power unseen. We
// rebuild the schedule from the accepted start instead: two pairs of five 70-cycle stages and a
// 64-cycle output stage, with a read in each of the first 64 cycles of a stage. A clear or reset
// drops every read and word in flight, and every FFT gate must be shut in the cycles the schedule
// leaves idle.
module gating_fft_schedule (
  input logic       clk,
  input logic       rst_n,
  input logic       fft_rst_n,
  input logic       clear,
  input logic       start,
  input logic       start_bank,
  input logic       busy,
  input logic [1:0] turn_read_clk,
  input logic [1:0] turn_data_clk,
  input logic [1:0] buffer_read_clk,
  input logic [1:0] buffer_data_clk,
  input logic [1:0] buffer_write_clk,
  input logic       first_clk,
  input logic       pair_clk,
  input logic       write_clk,
  input logic       quad_clk
);

  localparam int STAGE = 70;
  localparam int READS = 64;
  localparam int PAIR  = 5 * STAGE + READS;

  bit drop;

  assign drop = fft_rst_n !== 1'b1 || clear !== 1'b0;

  // position in the run
  bit running = 1'b0;
  bit bank = 1'b0;
  int offset = 0;

  always @(posedge clk) begin
    if (drop) begin
      running <= 1'b0;
    end else if (start === 1'b1 && busy === 1'b0) begin
      running <= 1'b1;
      bank <= start_bank;
      offset <= 0;
    end else if (running) begin
      if (offset == 2 * PAIR - 1)
        running <= 1'b0;
      offset <= offset + 1;
    end
  end

  int position;
  int stage;
  int count;
  bit issue;

  always_comb begin
    position = offset % PAIR;
    stage = position < 5 * STAGE ? position / STAGE : 5;
    count = position < 5 * STAGE ? position % STAGE : position - 5 * STAGE;
    issue = running && count < READS;
  end

  // macro reads and their data registers
  // The corner turn is read in stage 0, buffer a in odd stages and buffer b in stages 2 and 4.
  bit [1:0] turn_read = '0;
  bit [1:0] turn_data = '0;
  bit [1:0] buffer_read = '0;
  bit [1:0] buffer_data = '0;

  always @(posedge clk) begin
    turn_read[0] <= !drop && issue && stage == 0 && !bank;
    turn_read[1] <= !drop && issue && stage == 0 && bank;
    buffer_read[0] <= !drop && issue && stage % 2 == 1;
    buffer_read[1] <= !drop && issue && stage != 0 && stage % 2 == 0;
    turn_data <= turn_read;
    buffer_data <= buffer_read;
  end

  // words at the butterfly, three cycles after the read
  bit [2:0] tag_valid = '0;
  bit [2:0] tag_second = '0;
  bit [2:0] tag_output = '0;
  bit [2:0] tag_to_b = '0;

  always @(posedge clk) begin
    tag_valid <= drop ? 3'b0 : {tag_valid[1:0], issue};
    tag_second <= {tag_second[1:0], count % 2 == 1};
    tag_output <= {tag_output[1:0], stage == 5};
    tag_to_b <= {tag_to_b[1:0], stage % 2 == 1};
  end

  bit first_word;
  bit second_word;

  assign first_word = tag_valid[2] && !tag_second[2];
  assign second_word = tag_valid[2] && tag_second[2];

  // butterfly results
  bit butterfly = 1'b0;
  bit butterfly_output = 1'b0;
  bit butterfly_to_b = 1'b0;
  bit [2:0] product = '0;
  bit [2:0] product_to_b = '0;

  always @(posedge clk) begin
    butterfly <= !drop && second_word;
    if (second_word) begin
      butterfly_output <= tag_output[2];
      butterfly_to_b <= tag_to_b[2];
    end
    product <= drop ? 3'b0 : {product[1:0], butterfly && !butterfly_output};
    product_to_b <= {product_to_b[1:0], butterfly_to_b};
  end

  bit sum_word;
  bit product_word;
  bit quad_word;

  assign sum_word = butterfly && !butterfly_output;
  assign product_word = product[2];
  assign quad_word = butterfly && butterfly_output;

  // buffer writes, two cycles after the pair's second word for the sum and five for the product
  bit [1:0] buffer_write = '0;

  always @(posedge clk) begin
    buffer_write[0] <= !drop && (sum_word ? !butterfly_to_b : product_word && !product_to_b[2]);
    buffer_write[1] <= !drop && (sum_word ? butterfly_to_b : product_word && product_to_b[2]);
  end

  // checkers
  gating_watch #(.KIND(19), .GATE("u_cturn.u_bank0.u_read_gate (schedule)"), .DEPTH(2)) u_turn_read_0 (
    .clk(clk), .rst_n(rst_n), .open_when(turn_read[0]), .gated_clk(turn_read_clk[0]));
  gating_watch #(.KIND(19), .GATE("u_cturn.u_bank1.u_read_gate (schedule)"), .DEPTH(2)) u_turn_read_1 (
    .clk(clk), .rst_n(rst_n), .open_when(turn_read[1]), .gated_clk(turn_read_clk[1]));
  gating_watch #(.KIND(20), .GATE("u_cturn.u_bank0.u_data_gate (schedule)"), .DEPTH(2)) u_turn_data_0 (
    .clk(clk), .rst_n(rst_n), .open_when(turn_data[0]), .gated_clk(turn_data_clk[0]));
  gating_watch #(.KIND(20), .GATE("u_cturn.u_bank1.u_data_gate (schedule)"), .DEPTH(2)) u_turn_data_1 (
    .clk(clk), .rst_n(rst_n), .open_when(turn_data[1]), .gated_clk(turn_data_clk[1]));

  gating_watch #(.KIND(21), .GATE("u_fft.u_buffer_a.u_read_gate (schedule)"), .DEPTH(2)) u_buffer_read_a (
    .clk(clk), .rst_n(rst_n), .open_when(buffer_read[0]), .gated_clk(buffer_read_clk[0]));
  gating_watch #(.KIND(21), .GATE("u_fft.u_buffer_b.u_read_gate (schedule)"), .DEPTH(2)) u_buffer_read_b (
    .clk(clk), .rst_n(rst_n), .open_when(buffer_read[1]), .gated_clk(buffer_read_clk[1]));
  gating_watch #(.KIND(22), .GATE("u_fft.u_buffer_a.u_data_gate (schedule)"), .DEPTH(2)) u_buffer_data_a (
    .clk(clk), .rst_n(rst_n), .open_when(buffer_data[0]), .gated_clk(buffer_data_clk[0]));
  gating_watch #(.KIND(22), .GATE("u_fft.u_buffer_b.u_data_gate (schedule)"), .DEPTH(2)) u_buffer_data_b (
    .clk(clk), .rst_n(rst_n), .open_when(buffer_data[1]), .gated_clk(buffer_data_clk[1]));
  gating_watch #(.KIND(23), .GATE("u_fft.u_buffer_a.u_write_gate (schedule)"), .DEPTH(2)) u_buffer_write_a (
    .clk(clk), .rst_n(rst_n), .open_when(buffer_write[0]), .gated_clk(buffer_write_clk[0]));
  gating_watch #(.KIND(23), .GATE("u_fft.u_buffer_b.u_write_gate (schedule)"), .DEPTH(2)) u_buffer_write_b (
    .clk(clk), .rst_n(rst_n), .open_when(buffer_write[1]), .gated_clk(buffer_write_clk[1]));

  gating_watch #(.KIND(24), .GATE("u_fft.u_butterfly.u_first_gate (schedule)"), .DEPTH(2)) u_first (
    .clk(clk), .rst_n(rst_n), .open_when(first_word), .gated_clk(first_clk));
  gating_watch #(.KIND(25), .GATE("u_fft.u_butterfly.u_pair_gate (schedule)"), .DEPTH(2)) u_pair (
    .clk(clk), .rst_n(rst_n), .open_when(second_word), .gated_clk(pair_clk));
  gating_watch #(.KIND(26), .GATE("u_fft.u_butterfly.u_write_gate (schedule)"), .DEPTH(2)) u_write (
    .clk(clk), .rst_n(rst_n), .open_when(sum_word || product_word), .gated_clk(write_clk));
  gating_watch #(.KIND(27), .GATE("u_fft.u_butterfly.u_quad_gate (schedule)"), .DEPTH(2)) u_quad (
    .clk(clk), .rst_n(rst_n), .open_when(quad_word), .gated_clk(quad_clk));

endmodule

// in place, in every partition
bind lag_slice gating_fft_schedule u_gating_schedule (
  .clk(core_clk), .rst_n(rst_n), .fft_rst_n(u_fft.rst_n), .clear(u_fft.clear),
  .start(u_fft.start), .start_bank(u_fft.start_bank), .busy(u_fft.busy),
  .turn_read_clk({u_cturn.u_bank1.read_clk, u_cturn.u_bank0.read_clk}),
  .turn_data_clk({u_cturn.u_bank1.data_clk, u_cturn.u_bank0.data_clk}),
  .buffer_read_clk({u_fft.u_buffer_b.read_clk, u_fft.u_buffer_a.read_clk}),
  .buffer_data_clk({u_fft.u_buffer_b.data_clk, u_fft.u_buffer_a.data_clk}),
  .buffer_write_clk({u_fft.u_buffer_b.write_clk, u_fft.u_buffer_a.write_clk}),
  .first_clk(u_fft.u_butterfly.first_clk), .pair_clk(u_fft.u_butterfly.pair_clk),
  .write_clk(u_fft.u_butterfly.write_clk), .quad_clk(u_fft.u_butterfly.quad_clk));
