// Unit testbench of the result merger against the cases of gen_cases.py
module tb_caf_merger;

  localparam int Parts = 8;
  localparam int SurfaceBase = 1 + Parts + 128;
  localparam int ExpectedBase = SurfaceBase + Parts * 512;
  localparam int Lines = ExpectedBase + 1 + Parts * 512 + Parts;
  localparam int Timeout = 40000;

  // res_ready patterns and abort points, as gen_cases.py numbers them
  localparam int Always = 0;
  localparam int Toggle = 1;
  localparam int Random = 2;
  localparam int Stall = 3;
  localparam int Follow = 4;
  localparam int Alternate = 5;
  localparam int NoAbort = 0;
  localparam int AbortIdle = 1;
  localparam int AbortMerge = 2;
  localparam int AbortReadout = 3;
  localparam int AbortLate = 4;
  localparam int AbortAtLast = 5;
  localparam int AbortAfterLast = 6;
  localparam int AbortTwice = 7;
  localparam int AbortWaiting = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                   start = 1'b0;
  logic                   abort = 1'b0;
  logic                   accepted = 1'b0;
  logic                   sequence_open;
  logic                   weak_seen;
  logic                   readout = 1'b0;
  logic                   misframe = 1'b0;
  logic [3:0]             seq = '0;
  logic [Parts-1:0][15:0] pk_mant;
  logic [Parts-1:0][3:0]  pk_exp;
  logic [Parts-1:0][2:0]  pk_pass;
  logic [Parts-1:0][1:0]  pk_lane;
  logic [Parts-1:0][5:0]  pk_bin;
  logic [Parts-1:0]       srf_req;
  logic [Parts-1:0][8:0]  srf_addr;
  logic [Parts-1:0][63:0] srf_rdata;
  logic [Parts-1:0][3:0]  srf_rexp;
  logic                   res_valid;
  logic                   res_last;
  logic [63:0]            res_data;
  logic                   res_ready = 1'b0;
  logic                   busy;
  logic [63:0]            last_record;

  caf_merger u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .abort       (abort),
    .accepted    (accepted),
    .readout     (readout),
    .misframe    (misframe),
    .seq         (seq),
    .pk_mant     (pk_mant),
    .pk_exp      (pk_exp),
    .pk_pass     (pk_pass),
    .pk_lane     (pk_lane),
    .pk_bin      (pk_bin),
    .srf_req     (srf_req),
    .srf_addr    (srf_addr),
    .srf_rdata   (srf_rdata),
    .srf_rexp    (srf_rexp),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .busy        (busy),
    .last_record (last_record),
    .sequence_open (sequence_open),
    .threshold   (32'd0),
    .weak_clear  (1'b0),
    .weak_seen   (weak_seen)
  );

  // case image
  string       case_folder;
  int          cases;
  logic [63:0] image [Lines];
  logic [63:0] surface [Parts][512];
  logic [3:0]  exponent [Parts][16];

  // partition read ports: the word four cycles after the request, held until the next
  for (genvar s = 0; s < Parts; s++) begin : g_part
    logic [2:0]      pending = '0;
    logic [2:0][8:0] address;

    always_ff @(posedge clk) begin
      pending <= {pending[1:0], srf_req[s]};
      address <= {address[1:0], srf_addr[s]};
      if (pending[2]) begin
        srf_rdata[s] <= surface[s][address[2]];
        srf_rexp[s]  <= exponent[s][address[2][8:5]];
      end
    end
  end

  // result port
  int          ready_mode = Always;
  logic        hold_ready = 1'b0;
  int          stall_left = 0;
  logic        stalled = 1'b0;
  int          count = 0;
  logic [63:0] received [Lines];
  logic        received_last [Lines];
  longint      cycle = 0;
  longint      first_cycle = 0;
  longint      last_cycle = 0;
  logic        held = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  int          errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (held && !(res_valid && res_data == held_data && res_last == held_last)) begin
        $error("word changed or withdrawn before it was taken");
        errors++;
      end
      if (res_valid && !busy) begin
        $error("res_valid while the merger is not busy");
        errors++;
      end
      if (res_valid && res_last && sequence_open) begin
        $error("sequence_open still set with the last word in the output stage");
        errors++;
      end
      if (start && !sequence_open) begin
        $error("merge started with sequence_open clear");
        errors++;
      end
      held      <= res_valid & ~res_ready;
      held_data <= res_data;
      held_last <= res_last;
      if (res_valid && res_ready) begin
        if (count == 0) begin
          first_cycle = cycle;
        end
        last_cycle = cycle;
        received[count] = res_data;
        received_last[count] = res_last;
        count++;
      end
    end
  end

  always @(posedge clk) begin
    if (hold_ready) begin
      res_ready <= 1'b0;
    end else begin
      case (ready_mode)
        Toggle: res_ready <= ~res_ready;
        Random: res_ready <= 1'($urandom_range(0, 1));
        Stall: begin
          if (stall_left > 0) begin
            stall_left <= stall_left - 1;
            res_ready  <= 1'b0;
          end else if (!stalled && count >= (readout ? 100 : 0) && res_valid) begin
            stalled    <= 1'b1;
            stall_left <= 10000;
            res_ready  <= 1'b0;
          end else begin
            res_ready <= 1'b1;
          end
        end
        Follow: res_ready <= res_valid;
        Alternate: res_ready <= res_valid & ~res_ready;
        default: res_ready <= 1'b1;
      endcase
    end
  end

  task automatic pulse_start();
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
  endtask

  // the sequencer's accepted START opens the sequence well before the merge starts
  task automatic pulse_accepted();
    @(posedge clk);
    accepted <= 1'b1;
    @(posedge clk);
    accepted <= 1'b0;
  endtask

  task automatic begin_sequence();
    pulse_accepted();
    repeat (5) @(posedge clk);
    pulse_start();
  endtask

  task automatic pulse_abort();
    @(posedge clk);
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
  endtask

  task automatic wait_idle();
    int waited = 0;
    @(posedge clk);
    @(posedge clk);
    while (busy && waited < Timeout) begin
      @(posedge clk);
      waited++;
    end
    if (busy) begin
      $error("merger still busy after %0d cycles", Timeout);
      errors++;
    end
    // catch any word sent after busy fell
    repeat (40) @(posedge clk);
    if (sequence_open !== 1'b0) begin
      $error("sequence_open still set after the sequence");
      errors++;
    end
  endtask

  // Raises abort for the whole cycle `after` cycles from the one in which the merger offers the
  // last word to the output stage, cycle L of the interface specification.
  task automatic abort_at_last(int after);
    fork
      begin
        do begin
          @(negedge clk);
        end while (!(u_dut.word_valid && u_dut.word_last));
        repeat (after) @(negedge clk);
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
      end
      begin_sequence();
    join
  endtask

  function automatic logic [63:0] aborted_word();
    return {seq, 2'b00, 1'b0, 1'b1, misframe, 55'd0};
  endfunction

  task automatic check_words(string name, int from, int upto, int expected_count);
    for (int i = from; i < upto; i++) begin
      if (received[i] !== image[ExpectedBase + i]) begin
        $error("%s: word %0d is %016x, expected %016x", name, i, received[i], image[ExpectedBase + i]);
        errors++;
        break;
      end
      if (received_last[i] !== (i == expected_count - 1)) begin
        $error("%s: res_last wrong on word %0d", name, i);
        errors++;
        break;
      end
    end
  endtask

  task automatic run_case(int index);
    string       file;
    string       name;
    logic [63:0] settings;
    int          abort_mode;
    int          when;
    int          expected_count;
    int          taken_at_abort;
    logic        offered_at_abort;
    longint      abort_cycle;
    int          waited;

    file = $sformatf("%s/case_%03d.hex", case_folder, index);
    name = $sformatf("case %0d", index);
    $readmemh(file, image);
    settings       = image[0];
    readout        = settings[0];
    misframe       = settings[1];
    seq            = settings[7:4];
    ready_mode     = int'(settings[11:8]);
    abort_mode     = int'(settings[15:12]);
    when           = int'(settings[39:16]);
    expected_count = int'(settings[63:40]);
    for (int s = 0; s < Parts; s++) begin
      {pk_mant[s], pk_exp[s], pk_pass[s], pk_lane[s], pk_bin[s]} = image[1 + s][30:0];
      for (int k = 0; k < 16; k++) begin
        exponent[s][k] = image[1 + Parts + 16 * s + k][3:0];
      end
      for (int a = 0; a < 512; a++) begin
        surface[s][a] = image[SurfaceBase + 512 * s + a];
      end
    end
    count   = 0;
    stalled = 1'b0;
    repeat (5) @(posedge clk);

    case (abort_mode)
      AbortIdle: begin
        // no sequence open: nothing happens
        pulse_abort();
        wait_idle();
        if (count != 0 || busy) begin
          $error("%s: abort with no sequence open gave %0d words", name, count);
          errors++;
        end
        // open but not merging, as while the search streams
        pulse_accepted();
        repeat (20) @(posedge clk);
        pulse_abort();
        wait_idle();
        if (count != 1 || received[0] !== aborted_word() || !received_last[0]) begin
          $error("%s: abort before the merge gave %0d words, first %016x", name, count, received[0]);
          errors++;
        end
      end
      AbortAtLast: begin
        // the last word is dropped and the aborted record takes its place
        abort_at_last(0);
        wait_idle();
        if (count != expected_count) begin
          $error("%s: %0d words, expected %0d with the aborted record last", name, count, expected_count);
          errors++;
        end
        check_words(name, 0, count - 1, expected_count);
        if (received[count - 1] !== aborted_word() || !received_last[count - 1]) begin
          $error("%s: abort in the cycle of the last word did not end in the aborted record", name);
          errors++;
        end
      end
      AbortAfterLast: begin
        abort_at_last(1);
        wait_idle();
        if (count != expected_count) begin
          $error("%s: %0d words, expected %0d", name, count, expected_count);
          errors++;
        end
        check_words(name, 0, count, expected_count);
      end
      AbortMerge: begin
        begin_sequence();
        repeat (when) @(posedge clk);
        pulse_abort();
        wait_idle();
        if (count != 1 || received[0] !== aborted_word() || !received_last[0]) begin
          $error("%s: abort during the merge gave %0d words, first %016x", name, count, received[0]);
          errors++;
        end
      end
      AbortReadout: begin
        begin_sequence();
        while (count < when) begin
          @(posedge clk);
        end
        @(posedge clk);
        taken_at_abort   = count;
        offered_at_abort = res_valid & ~res_ready;
        abort <= 1'b1;
        @(posedge clk);
        abort <= 1'b0;
        wait_idle();
        // the word on offer when the abort arrived still goes out, then the aborted record
        check_words(name, 0, count - 1, expected_count);
        if (count - 1 + 1 < taken_at_abort + 32'(offered_at_abort) || count - 1 > taken_at_abort + 2) begin
          $error("%s: %0d words before the aborted record, %0d taken at the abort", name,
                 count - 1, taken_at_abort);
          errors++;
        end
        if (received[count - 1] !== aborted_word() || !received_last[count - 1]) begin
          $error("%s: sequence does not end in the aborted record", name);
          errors++;
        end
      end
      AbortLate: begin
        // the last word is on offer but not taken: the abort comes too late and is ignored
        fork
          begin
            while (!(res_valid && res_last)) begin
              @(negedge clk);
            end
            hold_ready = 1'b1;
            res_ready  = 1'b0;
          end
          begin_sequence();
        join
        repeat (3) @(posedge clk);
        pulse_abort();
        repeat (20) @(posedge clk);
        hold_ready = 1'b0;
        wait_idle();
        if (count != expected_count) begin
          $error("%s: %0d words, expected %0d", name, count, expected_count);
          errors++;
        end
        check_words(name, 0, count, expected_count);
      end
      AbortTwice: begin
        // held for two cycles, the abort acts once, and the aborted record enters the stage at
        // the edge that ends the cycle after the first
        begin_sequence();
        repeat (when) @(posedge clk);
        @(negedge clk);
        abort = 1'b1;
        abort_cycle = cycle;
        repeat (2) @(negedge clk);
        abort = 1'b0;
        wait_idle();
        if (count != 1 || received[0] !== aborted_word() || !received_last[0]) begin
          $error("%s: an abort held for two cycles gave %0d words, first %016x", name, count, received[0]);
          errors++;
        end else if (first_cycle != abort_cycle + 2) begin
          $error("%s: aborted record taken %0d cycles after the abort, expected 2", name, first_cycle - abort_cycle);
          errors++;
        end
      end
      AbortWaiting: begin
        // The last word waits for room in a full stage, so the sequence is still open and the
        // abort acts: the word on offer goes out, then the aborted record.
        fork
          begin
            while (count < expected_count - 3) begin
              @(negedge clk);
            end
            hold_ready = 1'b1;
            res_ready  = 1'b0;
          end
          begin_sequence();
        join
        waited = 0;
        while (!(u_dut.word_last && !u_dut.word_valid) && waited < 100) begin
          @(negedge clk);
          waited++;
        end
        if (waited == 100) begin
          $error("%s: the last word never waited for room", name);
          errors++;
        end
        repeat (2) @(negedge clk);
        if (!(u_dut.word_last && !u_dut.word_valid)) begin
          $error("%s: the last word stopped waiting for room", name);
          errors++;
        end
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
        repeat (20) @(posedge clk);
        hold_ready = 1'b0;
        wait_idle();
        check_words(name, 0, count - 1, expected_count);
        if (count != expected_count - 1 || received[count - 1] !== aborted_word() || !received_last[count - 1]) begin
          $error("%s: %0d words ending in %016x, expected %0d and the aborted record", name, count,
                 received[count - 1], expected_count - 2);
          errors++;
        end
      end
      default: begin
        begin_sequence();
        wait_idle();
        if (count != expected_count) begin
          $error("%s: %0d words, expected %0d", name, count, expected_count);
          errors++;
        end
        check_words(name, 0, count, expected_count);
        if (ready_mode == Always && readout && last_cycle - first_cycle != longint'(count - 1)) begin
          $error("%s: %0d words took %0d cycles", name, count, last_cycle - first_cycle + 1);
          errors++;
        end
      end
    endcase

    if (last_record !== ((abort_mode == NoAbort || abort_mode == AbortLate || abort_mode == AbortAfterLast)
                         ? image[ExpectedBase] : aborted_word())) begin
      $error("%s: last_record %016x", name, last_record);
      errors++;
    end
    $display("%s: %0d words, ready mode %0d, abort mode %0d, record %016x", name, count,
             ready_mode, abort_mode, received[0]);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "cases";
    end
    if (!$value$plusargs("count=%d", cases)) begin
      cases = 1;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if ($isunknown({res_valid, res_last, busy, srf_req, last_record})) begin
      $error("control output unknown after reset");
      errors++;
    end
    for (int index = 0; index < cases; index++) begin
      run_case(index);
    end

    // a reset in the middle of a sequence closes it, so a later abort does nothing
    count = 0;
    begin_sequence();
    repeat (30) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (sequence_open !== 1'b0 || busy !== 1'b0) begin
      $error("sequence_open %0d, busy %0d after a reset in the sequence", sequence_open, busy);
      errors++;
    end
    pulse_abort();
    wait_idle();
    if (count != 0) begin
      $error("an abort after a reset in the sequence gave %0d words", count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %0d cases", cases);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
