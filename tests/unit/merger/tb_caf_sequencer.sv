// Unit testbench of the pass sequencer: pass order, clears, merge hand-off, aborts and STATUS
module tb_caf_sequencer;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            start = 1'b0;
  logic            abort = 1'b0;
  logic            cfg_readout = 1'b0;
  logic [3:0]      cfg_shift = '0;
  logic [31:0]     cfg_rate = '0;
  logic [31:0]     cfg_accel = '0;
  logic            readout;
  logic [3:0]      shift;
  logic [31:0]     rate;
  logic [31:0]     accel;
  logic            clear;
  logic            stream_en;
  logic [2:0]      pass;
  logic            pass_start;
  logic            pass_par;
  logic            pass_done = 1'b0;
  logic            misframe = 1'b0;
  logic            first_taken = 1'b0;
  logic [7:0][3:0] ctl_done = '0;
  logic            merge_start;
  logic            misframe_flag;
  logic [3:0]      seq;
  logic            merge_busy = 1'b0;
  logic            sequence_open = 1'b0;
  logic            accepted;
  logic [31:0]     status;

  always #5 clk = ~clk;

  caf_sequencer u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .abort         (abort),
    .cfg_readout   (cfg_readout),
    .cfg_shift     (cfg_shift),
    .cfg_rate      (cfg_rate),
    .cfg_accel     (cfg_accel),
    .readout       (readout),
    .shift         (shift),
    .rate          (rate),
    .accel         (accel),
    .clear         (clear),
    .stream_en     (stream_en),
    .pass          (pass),
    .pass_start    (pass_start),
    .pass_par      (pass_par),
    .pass_done     (pass_done),
    .misframe      (misframe),
    .first_taken   (first_taken),
    .ctl_done      (ctl_done),
    .merge_start   (merge_start),
    .misframe_flag (misframe_flag),
    .seq           (seq),
    .merge_busy    (merge_busy),
    .sequence_open (sequence_open),
    .accepted      (accepted),
    .status        (status)
  );

  int errors = 0;

  task automatic fail(string text);
    $error("%s", text);
    errors++;
  endtask

  // ingress stand-in: pass_done some cycles after stream_en rises
  int stream_length = 1055;
  int stream_age = 0;

  always @(posedge clk) begin
    pass_done <= 1'b0;
    if (stream_en && !pass_done) begin
      stream_age <= stream_age + 1;
      if (stream_age == stream_length) begin
        pass_done <= 1'b1;
      end
    end else begin
      stream_age <= 0;
    end
  end

  // Merger and output stage stand-in. The merger is busy from the edge that takes merge_start,
  // or an abort that acts, to the end of its sequence. sequence_open rises with the accepted START
  // and falls with an abort that acts or at the edge where the last word enters the stage, which
  // is last_lead cycles before busy falls.
  int merge_length = 60;
  int last_lead = 5;
  int merge_left = 0;
  int merge_starts = 0;
  int merge_aborts = 0;
  int accepts = 0;
  bit hold_open = 1'b0;

  always @(posedge clk) begin
    if (merge_start) begin
      merge_busy <= 1'b1;
      merge_left <= merge_length;
    end else if (abort && sequence_open) begin
      merge_busy <= 1'b1;
      merge_left <= 3;
    end else if (merge_left > 1) begin
      merge_left <= merge_left - 1;
    end else begin
      merge_busy <= 1'b0;
    end
    if (!rst_n) begin
      sequence_open <= 1'b0;
    end else if (accepted) begin
      sequence_open <= 1'b1;
    end else if ((abort && sequence_open) || (merge_busy && merge_left == last_lead && !hold_open)) begin
      sequence_open <= 1'b0;
    end
    merge_starts <= merge_starts + int'(merge_start);
    merge_aborts <= merge_aborts + int'(abort && sequence_open);
    accepts <= accepts + int'(accepted);
  end

  // protocol checks and a trace of the passes
  int   clear_run = 0;
  int   quiet = 0;
  int   since_start = 99;
  int   passes_seen = 0;
  int   pass_order [$];
  logic stream_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (clear) begin
        clear_run <= clear_run + 1;
      end else begin
        clear_run <= 0;
        if (clear_run != 0 && clear_run < 8) begin
          fail($sformatf("clear held for %0d cycles", clear_run));
        end
      end
      if (clear && (stream_en || pass_start)) begin
        fail("stream or pass_start during clear");
      end
      if (pass_par != pass[0]) begin
        fail("pass_par is not the pass parity");
      end
      if (pass_start) begin
        since_start <= 0;
        pass_order.push_back(int'(pass));
        if (quiet < 1) begin
          fail("no idle cycle before pass_start");
        end
      end else begin
        since_start <= since_start + 1;
      end
      if (stream_en && !stream_before && (since_start > 1 || pass_start)) begin
        fail("stream_en did not follow pass_start");
      end
      quiet <= stream_en ? 0 : quiet + 1;
      if (stream_before && !stream_en) begin
        passes_seen <= passes_seen + 1;
      end
      stream_before <= stream_en;
      if (accepted !== (start && !abort && !status[0])) begin
        fail("accepted does not mark the START taken while idle");
      end
      if (status[0] !== (u_dut.state != u_dut.IDLE) || status[1] !== stream_en
          || status[6:4] !== pass || status[8] !== misframe_flag || status[10:9] !== 2'b00
          || status[31:20] !== '0 || status[15:12] !== '0 || status[7] !== 1'b0
          || status[3] !== 1'b0) begin
        fail($sformatf("STATUS %08x", status));
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_start();
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
  endtask

  task automatic pulse_abort();
    @(posedge clk);
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
  endtask

  localparam int Busy = 0;
  localparam int MergeStart = 1;
  localparam int MergeBusy = 2;

  function automatic logic watched(int which);
    case (which)
      Busy: return status[0];
      MergeStart: return merge_start;
      default: return merge_busy;
    endcase
  endfunction

  task automatic wait_for(string what, int which, logic level, int limit);
    int waited = 0;
    while (watched(which) !== level && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (watched(which) !== level) begin
      fail($sformatf("timed out waiting for %s", what));
    end
  endtask

  task automatic partitions_finish(int late);
    // every partition reaches 8, one of them late
    for (int s = 0; s < 8; s++) begin
      if (s != late) begin
        ctl_done[s] = 4'd8;
      end
    end
    cycles(30);
    if (merge_start || status[2]) begin
      fail("merge started before every partition finished");
    end
    ctl_done[late] = 4'd8;
  endtask

  // one whole search, with the settings changed behind it
  task automatic full_search(logic want_readout, int late);
    int          searches_before;
    int          starts_before;
    int          accepts_before;
    logic [31:0] rate_set;

    searches_before = int'(status[19:16]);
    starts_before   = merge_starts;
    accepts_before  = accepts;
    rate_set        = $urandom();
    cfg_readout     = want_readout;
    cfg_shift       = 4'($urandom());
    cfg_rate        = rate_set;
    cfg_accel       = ~rate_set;
    pass_order.delete();
    pulse_start();
    cfg_rate    <= 32'h5a5a_5a5a;
    cfg_readout <= ~want_readout;
    @(posedge clk);
    if (!status[0] || status[19:16] !== 4'(searches_before + 1) || seq !== 4'(searches_before + 1)) begin
      fail("START not taken");
    end
    // a START while busy is ignored
    cycles(20);
    pulse_start();
    // a framing fault in pass 3
    while (pass != 3'd3) begin
      @(posedge clk);
    end
    misframe <= 1'b1;
    @(posedge clk);
    misframe <= 1'b0;
    while (pass_order.size() < 8 || stream_en) begin
      @(posedge clk);
    end
    if (rate !== rate_set || accel !== ~rate_set || readout !== want_readout) begin
      fail("settings not held from START");
    end
    if (!misframe_flag || !status[8]) begin
      fail("MISFRAME not set");
    end
    cycles(5);
    partitions_finish(late);
    wait_for("merge_start", MergeStart, 1'b1, 50);
    @(posedge clk);
    if (!status[2] || !status[0]) begin
      fail("MERGING and BUSY not set while merging");
    end
    wait_for("the end of the search", Busy, 1'b0, 200);
    if (merge_starts != starts_before + 1 || status[19:16] !== 4'(searches_before + 1)
        || accepts != accepts_before + 1) begin
      fail("merge started more than once, or the ignored START counted");
    end
    for (int p = 0; p < 8; p++) begin
      if (pass_order[p] != p) begin
        fail($sformatf("pass %0d streamed as %0d", p, pass_order[p]));
      end
    end
    ctl_done = '0;
    cycles(10);
  endtask

  // an abort at some point of a search
  task automatic aborted_search(int when_pass, int extra);
    int aborts_before;
    aborts_before = merge_aborts;
    pulse_start();
    while (pass != 3'(when_pass) || !stream_en) begin
      @(posedge clk);
    end
    cycles(extra);
    pulse_abort();
    @(posedge clk);
    if (stream_en) begin
      fail("stream_en still high after ABORT");
    end
    if (!clear) begin
      fail("no clear after ABORT");
    end
    wait_for("BUSY to fall after the abort", Busy, 1'b0, 200);
    if (merge_aborts != aborts_before + 1 || !status[11]) begin
      fail("ABORT not passed to the merger once, or ABORTED not set");
    end
    cycles(10);
  endtask

  // An abort `after` cycles after the last one in which sequence_open is set, found at the falling
  // edges, so that the abort is high for the whole cycle that the next rising edge ends.
  task automatic abort_at_end(int after, bit acts);
    int aborts_before;
    int accepts_before;
    aborts_before  = merge_aborts;
    accepts_before = accepts;
    pass_order.delete();
    pulse_start();
    while (pass_order.size() < 8 || stream_en) begin
      @(posedge clk);
    end
    partitions_finish(2);
    wait_for("merge_start", MergeStart, 1'b1, 50);
    do begin
      @(negedge clk);
    end while (!(merge_busy && merge_left == last_lead));
    repeat (after) @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    @(posedge clk);
    if (clear !== acts) begin
      fail($sformatf("abort %0d cycles after the last word: clear %0d", after, clear));
    end
    wait_for("BUSY to fall after the end", Busy, 1'b0, 200);
    if (status[11] !== acts || merge_aborts != aborts_before + int'(acts) || accepts != accepts_before + 1) begin
      fail($sformatf("abort %0d cycles after the last word: ABORTED %0d, %0d aborts and %0d STARTs taken", after,
                     status[11], merge_aborts - aborts_before, accepts - accepts_before));
    end
    ctl_done = '0;
    cycles(10);
  endtask

  initial begin
    cycles(3);
    rst_n <= 1'b1;
    cycles(2);
    if ($isunknown({readout, shift, rate, accel, clear, stream_en, pass, pass_start, pass_par,
                    merge_start, accepted, misframe_flag, seq, status})) begin
      fail("output unknown after reset");
    end
    cycles(3);

    // abort while idle does nothing
    pulse_abort();
    cycles(3);
    if (status[0] || merge_aborts != 0 || clear) begin
      fail("ABORT while idle acted");
    end

    // START and ABORT together: ABORT wins, nothing starts
    @(posedge clk);
    start <= 1'b1;
    abort <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    abort <= 1'b0;
    cycles(3);
    if (status[0] || accepts != 0) begin
      fail("START with ABORT started a search");
    end

    full_search(1'b1, 3);
    stream_length = 1200;
    full_search(1'b0, 7);

    // aborts while streaming, between passes and in the merge
    aborted_search(0, 10);
    if (status[11] !== 1'b1) begin
      fail("ABORTED not kept");
    end
    stream_length = 1055;
    full_search(1'b1, 0);
    if (status[11] !== 1'b0) begin
      fail("ABORTED not cleared by START");
    end
    aborted_search(5, 1054);
    aborted_search(7, 1056);

    // abort while merging
    pass_order.delete();
    pulse_start();
    while (pass_order.size() < 8 || stream_en) begin
      @(posedge clk);
    end
    partitions_finish(1);
    wait_for("merge_start", MergeStart, 1'b1, 50);
    cycles(10);
    pulse_abort();
    wait_for("BUSY to fall", Busy, 1'b0, 200);
    if (!status[11]) begin
      fail("abort while merging not reported");
    end
    ctl_done = '0;
    cycles(10);

    // an abort in the last cycle with sequence_open set acts, one in the next cycle is ignored
    merge_length = 20;
    abort_at_end(0, 1'b1);
    abort_at_end(1, 1'b0);
    abort_at_end(3, 1'b0);
    if (merge_aborts != 5) begin
      fail($sformatf("%0d aborts acted, expected 5", merge_aborts));
    end

    // while the flag is held, the sequencer still takes the abort in the merge
    hold_open = 1'b1;
    abort_at_end(1, 1'b1);
    hold_open = 1'b0;

    // sixteen more searches wrap SEARCHES
    stream_length = 40;
    for (int i = 0; i < 16; i++) begin
      full_search(1'($urandom()), int'($urandom_range(0, 7)));
    end

    if (errors == 0) begin
      $display("PASS sequencer");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
