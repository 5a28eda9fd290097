diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -20,6 +20,11 @@
 
     python3 model/caf_model.py tests/cases/workload --check
 
+The case files hold no ``THRESHOLD``, so their records are those of a search with
+``THRESHOLD`` = 0 and ``weak`` = 0. Another value can be given on the command line::
+
+    python3 model/caf_model.py tests/cases/lag31 --threshold 0x80000000
+
 Run the self-checks, which also fail when a committed case no longer matches the model::
 
     python3 -m pytest -q model
diff -ruN a/model/caf_model.py b/model/caf_model.py
--- a/model/caf_model.py
+++ b/model/caf_model.py
@@ -42,6 +42,7 @@
     "misframe": (55, 1),
     "aborted": (56, 1),
     "readout": (57, 1),
+    "weak": (58, 1),
     "seq": (60, 4),
 }
 
@@ -260,7 +261,12 @@
     return min(peaks, key=lambda peak: (-peak[0], peak[1], peak[2]))
 
 
-def merge(mant, lag_exp, readout=0):
+def is_weak(mant, exp, threshold):
+    """The peak magnitude against the search's copy of THRESHOLD, unsigned and strict."""
+    return int((int(mant) << int(exp)) < (int(threshold) & 0xFFFFFFFF))
+
+
+def merge(mant, lag_exp, readout=0, threshold=0):
     """Record fields from the surface mantissas (256, 64) and the exponent of each lag."""
     value = np.asarray(mant, dtype=np.int64) << np.asarray(lag_exp, dtype=np.int64)[:, None]
     peaks = partition_peaks(value)
@@ -278,6 +284,7 @@
                                                      int(value[lag + 1, bin_]))
     fields["bin_frac"], fields["bin_flat"] = fit(y0, int(value[lag, (bin_ - 1) % BINS]),
                                                  int(value[lag, (bin_ + 1) % BINS]))
+    fields["weak"] = is_weak(fields["mant"], fields["exp"], threshold)
     return fields, peaks, value
 
 
@@ -314,6 +321,11 @@
     return word
 
 
+def aborted_record(seq, misframe=0):
+    """Record word of an aborted search. Only seq and misframe survive, so weak is 0."""
+    return record_word(dict(seq=seq, misframe=misframe, aborted=1))
+
+
 def decode_record(word):
     fields = {}
     for name, (low, width) in RECORD_FIELDS.items():
@@ -348,6 +360,7 @@
     peaks: list
     clipped: int
     fields: dict
+    threshold: int = 0
 
     @property
     def record(self):
@@ -364,7 +377,7 @@
         return out
 
 
-def search(window_i, window_q, preamble, rate, accel, config):
+def search(window_i, window_q, preamble, rate, accel, config, threshold=0):
     window_i = np.asarray(window_i, dtype=np.int64)
     window_q = np.asarray(window_q, dtype=np.int64)
     if window_i.shape != (WINDOW,) or window_q.shape != (WINDOW,):
@@ -393,14 +406,14 @@
     lag_exp = np.repeat(exponent, 2)
 
     mant = magnitude(spec_i, spec_q)
-    fields, peaks, value = merge(mant, lag_exp, config & 1)
+    fields, peaks, value = merge(mant, lag_exp, config & 1, threshold)
 
     return Search(rate=rate, accel=accel, config=config, sample_i=x_i, sample_q=x_q,
                   rep_i=rep_i, rep_q=rep_q,
                   dump_i=dump_i, dump_q=dump_q, pair_max=pair_max, stage_shift=stage_shift,
                   pair_exp=exponent.reshape(PASSES, PARTITIONS, 2), spec_i=spec_i, spec_q=spec_q,
                   mant=mant, lag_exp=lag_exp, value=value, peaks=peaks, clipped=clipped,
-                  fields=fields)
+                  fields=fields, threshold=threshold & 0xFFFFFFFF)
 
 
 # case files
@@ -430,9 +443,11 @@
     parser = argparse.ArgumentParser(description="Run the model on a case folder.")
     parser.add_argument("case", help="folder with config.hex, preamble.hex and window.hex")
     parser.add_argument("--check", action="store_true", help="compare with expected.hex")
+    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=0,
+                        help="THRESHOLD copied at START (default 0)")
     args = parser.parse_args(argv)
 
-    result = search(*read_case(args.case))
+    result = search(*read_case(args.case), threshold=args.threshold)
     fields = result.fields
     print(f"record {result.record:016x}")
     print(" ".join(f"{name}={value}" for name, value in fields.items()))
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -401,11 +401,67 @@
 
 def test_record_packing():
     fields = dict(lag=255, bin=63, lag_frac=-64, bin_frac=64, mant=0xBEEF, exp=12, lag_edge=1,
-                  lag_flat=0, bin_flat=1, misframe=0, aborted=0, readout=1, seq=0)
+                  lag_flat=0, bin_flat=1, misframe=0, aborted=0, readout=1, weak=0, seq=0)
     word = caf.record_word(fields)
     assert word == 0x025C_BEEF_40C0_3FFF
     assert caf.decode_record(word) == fields
 
+    fields.update(weak=1)
+    word = caf.record_word(fields)
+    assert word == 0x065C_BEEF_40C0_3FFF
+    assert (word >> 32) >> 26 & 1 == 1
+    assert caf.decode_record(word) == fields
+
+
+# detection threshold
+
+@pytest.mark.parametrize("exponent", [0, 5, 12])
+def test_weak_below_equal_above(exponent):
+    mant, lag_exp = surface_with_peak(77, 30, peak=40000, exponent=exponent)
+    peak = 40000 << exponent
+    for threshold, weak in [(0, 0), (1, 0), (peak - 1, 0), (peak, 0), (peak + 1, 1)]:
+        fields, _, _ = caf.merge(mant, lag_exp, threshold=threshold)
+        assert (fields["lag"], fields["bin"]) == (77, 30)
+        assert fields["weak"] == weak, f"THRESHOLD {threshold:#x}"
+
+
+def test_weak_compare_is_unsigned():
+    # The largest peak the engine can give is 49,152 x 2^12. A signed compare would take
+    # 0x8000_0000 and above as negative and never mark it weak.
+    mant, lag_exp = surface_with_peak(200, 3, peak=49152, exponent=12)
+    assert 49152 << 12 == 201_326_592
+    for threshold, weak in [(201_326_592, 0), (201_326_593, 1), (0x7FFF_FFFF, 1),
+                            (0x8000_0000, 1), (0xFFFF_FFFF, 1), (-1, 1)]:
+        fields, _, _ = caf.merge(mant, lag_exp, threshold=threshold)
+        assert fields["weak"] == weak, f"THRESHOLD {threshold:#x}"
+
+
+def test_weak_changes_only_bit_58():
+    window_i, window_q, preamble, rate, accel, config = caf.read_case(CASES_DIR / "workload")
+    plain = caf.search(window_i, window_q, preamble, rate, accel, config)
+    weak = caf.search(window_i, window_q, preamble, rate, accel, config, threshold=0x8000_0000)
+    assert plain.fields["weak"] == 0 and weak.fields["weak"] == 1
+    plain_words, weak_words = plain.words(), weak.words()
+    assert len(weak_words) == len(plain_words) == 4105
+    assert weak_words[0] == plain_words[0] | 1 << 58
+    assert weak_words[1:] == plain_words[1:]
+
+
+def test_zero_window_weak():
+    zero = np.zeros(caf.WINDOW, dtype=np.int64)
+    result = caf.search(zero, zero, [0] * 32, 0, 0, 0x0000, threshold=1)
+    assert result.record == 0x0450_0000_0000_0000
+    result = caf.search(zero, zero, [0] * 32, 0, 0, 0x0000, threshold=0)
+    assert result.record == 0x0050_0000_0000_0000
+
+
+def test_aborted_record_is_never_weak():
+    word = caf.aborted_record(seq=9, misframe=1)
+    assert word == 0x9180_0000_0000_0000
+    fields = caf.decode_record(word)
+    assert fields["weak"] == 0 and fields["aborted"] == 1
+    assert sum(value != 0 for value in fields.values()) == 3
+
 
 def test_readout_layout():
     lag = np.arange(256)[:, None]
diff -ruN a/rtl/caf_merger.sv b/rtl/caf_merger.sv
--- a/rtl/caf_merger.sv
+++ b/rtl/caf_merger.sv
@@ -13,6 +13,7 @@
   input  logic             readout,
   input  logic             misframe,
   input  logic [3:0]       seq,
+  input  logic [31:0]      threshold,
   input  logic [7:0][15:0] pk_mant,
   input  logic [7:0][3:0]  pk_exp,
   input  logic [7:0][2:0]  pk_pass,
@@ -443,14 +444,27 @@
   assign offset = fit_flat ? 8'd0 : fit_negative ? -{1'b0, quotient} : {1'b0, quotient};
 
   logic       lag_edge;
+  logic       below_threshold;
   logic       lag_flat;
   logic       bin_flat;
   logic [7:0] lag_frac;
   logic [7:0] bin_frac;
 
+  // peak magnitude mant x 2^exp, for the threshold compare
+  logic [31:0] peak_magnitude;
+
   always_ff @(posedge clk) begin
     if (state == LAG_FIT) begin
-      lag_edge <= peak_lag == 8'd0 || peak_lag == 8'd255;
+      lag_edge       <= peak_lag == 8'd0 || peak_lag == 8'd255;
+      peak_magnitude <= {16'd0, peak_mant} << peak_exp;
+    end
+  end
+
+  // The threshold compare follows the shift by a cycle, since LAG_DIVIDE always follows LAG_FIT
+  // and the record is written only after both divisions.
+  always_ff @(posedge clk) begin
+    if (state == LAG_DIVIDE) begin
+      below_threshold <= peak_magnitude < threshold;
     end
   end
 
@@ -472,8 +486,8 @@
   logic [63:0] record_word;
   logic [63:0] aborted_word;
 
-  assign record_word  = {seq, 2'b00, readout, 1'b0, misframe, bin_flat, lag_flat, lag_edge,
-                         peak_exp, peak_mant, bin_frac, lag_frac, 2'b00, peak_bin, peak_lag};
+  assign record_word  = {seq, 1'b0, below_threshold, readout, 1'b0, misframe, bin_flat, lag_flat,
+                         lag_edge, peak_exp, peak_mant, bin_frac, lag_frac, 2'b00, peak_bin, peak_lag};
   assign aborted_word = {seq, 2'b00, 1'b0, 1'b1, misframe, 55'd0};
 
   // words into the output stage
diff -ruN a/rtl/caf_regs.sv b/rtl/caf_regs.sv
--- a/rtl/caf_regs.sv
+++ b/rtl/caf_regs.sv
@@ -20,6 +20,7 @@
   output logic [3:0]  cfg_shift,
   output logic [31:0] cfg_rate,
   output logic [31:0] cfg_accel,
+  output logic [31:0] cfg_threshold,
   output logic        pre_we,
   output logic [4:0]  pre_addr,
   output logic [31:0] pre_wdata,
@@ -28,7 +29,7 @@
   input  logic [63:0] last_record
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'hCAF0_0104;
+  localparam logic [31:0] BLOCK_ID = 32'hCAF0_0204;
 
   // word addresses, byte address bits 15:2
   localparam logic [2:0] WORD_ID        = 3'd0;
@@ -40,6 +41,7 @@
   localparam logic [2:0] WORD_RESULT_LO = 3'd6;
   localparam logic [2:0] WORD_RESULT_HI = 3'd7;
   localparam logic [8:0] PREAMBLE_BLOCK = 9'd2;
+  localparam logic [13:0] WORD_THRESHOLD = 14'd8;
 
   localparam int STATUS_START_REFUSED    = 9;
   localparam int STATUS_PREAMBLE_REFUSED = 10;
@@ -66,6 +68,8 @@
   logic        busy;
   logic        register_hit;
   logic        preamble_hit;
+  logic        threshold_hit;
+  logic        write_threshold;
   logic        write_ctrl;
   logic        write_config;
   logic        write_status;
@@ -165,6 +169,7 @@
   // decode
   assign register_hit = access_addr[13:3] == '0;
   assign preamble_hit = access_addr[13:5] == PREAMBLE_BLOCK;
+  assign threshold_hit = access_addr == WORD_THRESHOLD;
 
   always_ff @(posedge core_clk) begin
     if (decode) begin
@@ -174,6 +179,7 @@
       write_rate     <= access_we & register_hit & (access_addr[2:0] == WORD_RATE);
       write_accel    <= access_we & register_hit & (access_addr[2:0] == WORD_ACCEL);
       write_preamble <= access_we & preamble_hit;
+      write_threshold <= access_we & threshold_hit;
     end
   end
 
@@ -225,6 +231,14 @@
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      cfg_threshold <= '0;
+    end else if (exec && write_threshold) begin
+      cfg_threshold <= access_wdata;
+    end
+  end
+
   // refused accesses, cleared by writing 1
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -258,6 +272,8 @@
     read_word = '0;
     if (preamble_hit) begin
       read_word = pre_rdata;
+    end else if (threshold_hit) begin
+      read_word = cfg_threshold;
     end else if (register_hit) begin
       case (access_addr[2:0])
         WORD_ID:        read_word = BLOCK_ID;
diff -ruN a/rtl/caf_sequencer.sv b/rtl/caf_sequencer.sv
--- a/rtl/caf_sequencer.sv
+++ b/rtl/caf_sequencer.sv
@@ -11,6 +11,8 @@
   input  logic            cfg_readout,
   input  logic [3:0]      cfg_shift,
   input  logic [31:0]     cfg_rate,
+  input  logic [31:0]     cfg_threshold,
+  output logic [31:0]     threshold,
   input  logic [31:0]     cfg_accel,
   output logic            readout,
   output logic [3:0]      shift,
@@ -185,11 +187,13 @@
       shift   <= '0;
       rate    <= '0;
       accel   <= '0;
+      threshold <= '0;
     end else if (accept) begin
       readout <= cfg_readout;
       shift   <= cfg_shift;
       rate    <= cfg_rate;
       accel   <= cfg_accel;
+      threshold <= cfg_threshold;
     end
   end
 
diff -ruN a/rtl/fundao_caf.sv b/rtl/fundao_caf.sv
--- a/rtl/fundao_caf.sv
+++ b/rtl/fundao_caf.sv
@@ -62,6 +62,8 @@
   logic [3:0]  cfg_shift;
   logic [31:0] cfg_rate;
   logic [31:0] cfg_accel;
+  logic [31:0] cfg_threshold;
+  logic [31:0] threshold;
   logic        pre_we;
   logic [4:0]  pre_addr;
   logic [31:0] pre_wdata;
@@ -86,6 +88,7 @@
     .cfg_shift   (cfg_shift),
     .cfg_rate    (cfg_rate),
     .cfg_accel   (cfg_accel),
+    .cfg_threshold (cfg_threshold),
     .pre_we      (pre_we),
     .pre_addr    (pre_addr),
     .pre_wdata   (pre_wdata),
@@ -193,6 +196,8 @@
     .cfg_shift     (cfg_shift),
     .cfg_rate      (cfg_rate),
     .cfg_accel     (cfg_accel),
+    .cfg_threshold (cfg_threshold),
+    .threshold     (threshold),
     .readout       (readout),
     .shift         (shift),
     .rate          (rate),
@@ -233,6 +238,7 @@
     .readout     (readout),
     .misframe    (misframe_flag),
     .seq         (seq),
+    .threshold   (threshold),
     .pk_mant     (pk_mant),
     .pk_exp      (pk_exp),
     .pk_pass     (pk_pass),
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,6 +7,8 @@
 itself, from the searches it started and the stream it sent. One case, the crossing case of the
 ``fullscale`` run, has no file: with a zero preamble, ``RATE`` and ``ACCEL`` the replica is
 constant, and the bench works out the whole search from the arithmetic of the specification.
+The case files hold no ``THRESHOLD``. The bench sets the record's ``weak`` bit itself, from the
+case's ``mant`` and ``exp`` and the ``THRESHOLD`` value it wrote before the search's START.
 Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, and a watchdog ends a run
 that hangs.
 
@@ -52,19 +54,32 @@
      - the peak at lags 0, 255, 31, 32 and 35, at bin 63, an all-zero window and a tie
    * - ``core_reset``
      - core reset in the middle of a pass with an access held through it, then in the middle of
-       the readout with an access in the first host cycle after it, then a clean search
+       the readout with a ``THRESHOLD`` write in the first host cycle after it, then a clean
+       search that must come out weak. ``THRESHOLD`` is set above every peak before the first
+       reset, so it must read 0 after it and the next search must not be weak. ``ID`` is read
+       after each reset.
    * - ``host_reset``
      - host reset while ``reg_ack`` is high, before an acknowledge and with nothing under way,
-       each followed by an access in the first host cycle after it, while a search goes on
+       each followed by an access in the first host cycle after it, while a search goes on.
+       ``THRESHOLD`` must keep its value and the search's record must come out weak.
    * - ``regs``
-     - reset values, read-back, unmapped addresses, START and a preamble write refused while
-       busy, settings written during a search, and write-one-to-clear
+     - reset values, read-back, unmapped addresses (including aliases of ``THRESHOLD``), START
+       and a preamble write refused while busy, settings and ``THRESHOLD`` written during a
+       search, and write-one-to-clear
    * - ``abort``
      - ABORT after sample 1,030 of pass 2 and a clean search of another case after it, ABORT
-       during the readout, ABORT while idle, and START with ABORT in one write
+       during the readout after a weak record, ABORT while idle, and START with ABORT in one
+       write. ``THRESHOLD`` is above every peak throughout, so every aborted record must still
+       have ``weak`` = 0.
    * - ``misframe``
      - an extra ``smp_first`` in pass 2, a wrongly numbered segment ahead of pass 5, and a START
        while the capture buffer is in the middle of segment 4
+   * - ``threshold``
+     - ``THRESHOLD`` one below, equal to and one above the peak, 0x8000_0000 and 0xFFFF_FFFF,
+       with the record and ``RESULT_HI`` bit 26 checked. Then a write while streaming followed by
+       a refused START, a write during the merge and a search after it, where only the value
+       at START may count. Last, a weak record with the readout (all 4,105 words) and an
+       all-zero window with ``THRESHOLD`` = 1.
 
 Throughout every run the bench also checks the handshakes: no transfer while a reset is low,
 ``smp_ready`` and ``res_valid`` falling with ``core_rst_n`` and ``reg_ack`` with ``host_rst_n``,
diff -ruN a/tb/caf_tb.sv b/tb/caf_tb.sv
--- a/tb/caf_tb.sv
+++ b/tb/caf_tb.sv
@@ -23,8 +23,9 @@
   localparam logic [15:0] ADDRESS_ACCEL = 16'h0014;
   localparam logic [15:0] ADDRESS_RESULT_LO = 16'h0018;
   localparam logic [15:0] ADDRESS_RESULT_HI = 16'h001C;
+  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0020;
   localparam logic [15:0] ADDRESS_PREAMBLE = 16'h0100;
-  localparam logic [31:0] ID_VALUE = 32'hCAF0_0104;
+  localparam logic [31:0] ID_VALUE = 32'hCAF0_0204;
 
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_ABORT = 32'h2;
@@ -40,6 +41,7 @@
   localparam int RECORD_MISFRAME = 55;
   localparam int RECORD_ABORTED = 56;
   localparam int RECORD_READOUT = 57;
+  localparam int RECORD_WEAK = 58;
 
   // clocks and resets
   real period_ns = 0.9765625;
@@ -137,6 +139,10 @@
   bit first_sample_seen = 1'b0;
   bit first_valid_seen = 1'b0;
 
+  // THRESHOLD as last written, and the copy taken at START
+  logic [31:0] threshold_value = 32'd0;
+  logic [31:0] search_threshold = 32'd0;
+
   // capture buffer
   int source_segment = 0;
   int source_position = 0;
@@ -204,11 +210,17 @@
     return 0.05 + 0.9 * real'(draw(1000)) / 1000.0;
   endfunction
 
+  function automatic logic [63:0] peak_magnitude(input logic [63:0] record);
+    return 64'(record[47:32]) << record[51:48];
+  endfunction
+
+  // weak follows the copy of THRESHOLD that the search took at START
   function automatic logic [63:0] record_word(input logic [63:0] base, input int seq, input bit misframe);
     logic [63:0] word;
     word = base;
     word[63:60] = seq[3:0];
     word[RECORD_MISFRAME] = misframe;
+    word[RECORD_WEAK] = peak_magnitude(base) < 64'(search_threshold);
     return word;
   endfunction
 
@@ -567,6 +579,21 @@
     expect_read(ADDRESS_RESULT_HI, record[63:32], {what, ": RESULT_HI"});
   endtask
 
+  task automatic write_threshold(input logic [31:0] value);
+    host_write(ADDRESS_THRESHOLD, value);
+    threshold_value = value;
+  endtask
+
+  // weak in the record word taken and in RESULT_HI bit 26
+  task automatic expect_weak(input bit flagged, input string what);
+    logic [31:0] data;
+    if (got_count == 0 || got_data[0][RECORD_WEAK] !== flagged)
+      fail($sformatf("%s: record word %h, expected weak %0d", what, got_data[0], flagged));
+    host_read(ADDRESS_RESULT_HI, data);
+    if (data[RECORD_WEAK-32] !== flagged)
+      fail($sformatf("%s: RESULT_HI %h, expected weak %0d in bit 26", what, data, flagged));
+  endtask
+
   // ---------------------------------------------------------------------------------------------
   // cases
 
@@ -611,8 +638,8 @@
       case_words = case_words + 1;
     if (case_words != (case_config[2][0] ? SEQUENCE_WORDS : 1) || case_expected[0][RECORD_READOUT] != case_config[2][0])
       fail($sformatf("case %s: %0d expected words with READOUT = %0d", name, case_words, case_config[2][0]));
-    if (case_expected[0][63:60] != 4'd0 || case_expected[0][56:55] != 2'd0)
-      fail($sformatf("case %s: seq, aborted or misframe set in the record %h", name, case_expected[0]));
+    if (case_expected[0][63:60] != 4'd0 || case_expected[0][56:55] != 2'd0 || case_expected[0][59:58] != 2'd0)
+      fail($sformatf("case %s: seq, aborted, misframe or weak set in the record %h", name, case_expected[0]));
     $display("case %s: RATE %h ACCEL %h CONFIG %h, %0d words", name, case_config[0], case_config[1], case_config[2], case_words);
   endtask
 
@@ -652,6 +679,8 @@
     for (int word = 0; word < 32; word++)
       stored_preamble[word] = 32'd0;
     searches_started = 0;
+    threshold_value = 32'd0;
+    search_threshold = 32'd0;
   endtask
 
   // ---------------------------------------------------------------------------------------------
@@ -928,6 +957,7 @@
     sequence_done = 1'b0;
     abort_done = 1'b0;
     search_active = 1'b1;
+    search_threshold = threshold_value;
     host_write(ADDRESS_CTRL, CTRL_START);
   endtask
 
@@ -1126,6 +1156,7 @@
     // reset in the middle of a pass, with an access waiting through it
     prepare_case("workload");
     host_write(ADDRESS_ACCEL, 32'h1357_9BDF);
+    write_threshold(32'hFFFF_FFFF);
     start_search();
     wait_for_sample(3, 100 + draw(900));
     host_write(ADDRESS_RATE, 32'h2468_ACE1);
@@ -1150,6 +1181,8 @@
     expect_read(ADDRESS_CONFIG, 32'd0, "core_reset: CONFIG after reset");
     expect_read(ADDRESS_PREAMBLE + 16'h0004, 32'd0, "core_reset: PREAMBLE1 after reset");
     expect_read(ADDRESS_RESULT_LO, 32'd0, "core_reset: RESULT_LO after reset");
+    expect_read(ADDRESS_THRESHOLD, 32'd0, "core_reset: THRESHOLD after reset");
+    expect_read(ADDRESS_ID, ID_VALUE, "core_reset: ID after reset");
 
     // reset in the middle of the readout, then an access in the first host cycle after it
     place_source(0, 0);
@@ -1160,17 +1193,24 @@
     wait (got_count >= threshold);
     core_reset_pulse(50 + draw(100));
     @(posedge host_clk);
-    host_issue(1'b1, ADDRESS_RATE, 32'h5A5A_0F0F);
-    host_wait(data, ADDRESS_RATE);
+    host_issue(1'b1, ADDRESS_THRESHOLD, 32'h8000_0000);
+    host_wait(data, ADDRESS_THRESHOLD);
     host_release();
-    expect_read(ADDRESS_RATE, 32'h5A5A_0F0F, "core_reset: RATE written in the first cycle after reset");
+    expect_read(ADDRESS_THRESHOLD, 32'h8000_0000, "core_reset: THRESHOLD written in the first cycle after reset");
+    expect_read(ADDRESS_RATE, 32'd0, "core_reset: RATE after the second reset");
+    expect_read(ADDRESS_ID, ID_VALUE, "core_reset: ID after the second reset");
+
+    // The search started with THRESHOLD back at 0, so its record went out with weak 0.
+    check_words(got_count, expected_record(1'b1), -1, "core_reset, words taken before the second reset");
     forget_store();
+    threshold_value = 32'h8000_0000;
     expect_idle(1'b0, 1'b0, 1'b0, 1'b0, "core_reset, after the second reset");
 
-    // a clean search of another case
+    // a clean search of another case, weak from the THRESHOLD written after the reset
     place_source(0, 0);
     prepare_case("lag31");
     run_search(case_config[2][0], 30000, "core_reset, clean search");
+    expect_weak(1'b1, "core_reset, clean search");
   endtask
 
   task automatic test_host_reset();
@@ -1178,6 +1218,7 @@
     logic [31:0] status;
 
     prepare_case("bin63");
+    write_threshold(32'(peak_magnitude(case_expected[0])) + 32'd1);
     start_search();
 
     // host reset while reg_ack is high, then a write in the first host cycle after it
@@ -1195,6 +1236,8 @@
     host_wait(data, ADDRESS_ACCEL);
     host_release();
     expect_read(ADDRESS_ACCEL, 32'h0BAD_F00D, "host_reset: ACCEL written in the first cycle after reset");
+    expect_read(ADDRESS_THRESHOLD, threshold_value, "host_reset: THRESHOLD after the first reset");
+    expect_read(ADDRESS_ID, ID_VALUE, "host_reset: ID after the first reset");
 
     // host reset before the acknowledge; the write may or may not have reached the core
     @(posedge host_clk);
@@ -1215,6 +1258,7 @@
     host_read(ADDRESS_RATE, data);
     if (data !== 32'h7777_1111 && data !== case_config[0])
       fail($sformatf("host_reset: RATE reads %h after an abandoned write", data));
+    expect_read(ADDRESS_THRESHOLD, threshold_value, "host_reset: THRESHOLD after the second reset");
 
     // a reset with nothing under way; the search must still be running
     #(draw_fraction() * 2.0 * host_half_ns);
@@ -1228,18 +1272,21 @@
     host_release();
     if (!status[STATUS_BUSY] && !sequence_done)
       fail($sformatf("host_reset: STATUS %h, the search stopped", status));
+    expect_read(ADDRESS_THRESHOLD, threshold_value, "host_reset: THRESHOLD after the third reset");
+    expect_read(ADDRESS_ID, ID_VALUE, "host_reset: ID after the third reset");
 
     wait_sequence(30000, "host_reset");
     check_sequence(case_config[2][0], "host_reset");
     end_search();
     expect_idle(1'b0, 1'b0, 1'b0, 1'b0, "host_reset");
+    expect_weak(1'b1, "host_reset");
   endtask
 
   task automatic test_regs();
     logic [31:0] data;
     logic [31:0] status;
     logic [31:0] saved;
-    logic [15:0] unmapped [0:6];
+    logic [15:0] unmapped [0:8];
     int last_pass;
     bit streaming_seen;
 
@@ -1253,6 +1300,7 @@
     expect_read(ADDRESS_ACCEL, 32'd0, "regs: ACCEL reset");
     expect_read(ADDRESS_RESULT_LO, 32'd0, "regs: RESULT_LO reset");
     expect_read(ADDRESS_RESULT_HI, 32'd0, "regs: RESULT_HI reset");
+    expect_read(ADDRESS_THRESHOLD, 32'd0, "regs: THRESHOLD reset");
     for (int word = 0; word < 32; word += 7)
       expect_read(ADDRESS_PREAMBLE + 16'(4 * word), 32'd0, "regs: PREAMBLE reset");
 
@@ -1265,14 +1313,19 @@
     expect_read(ADDRESS_CONFIG, 32'h0000_0B01, "regs: CONFIG");
     host_write(ADDRESS_CONFIG, 32'h0000_0400);
     expect_read(ADDRESS_CONFIG, 32'h0000_0400, "regs: CONFIG");
+    write_threshold(32'hFFFF_FFFF);
+    expect_read(ADDRESS_THRESHOLD, 32'hFFFF_FFFF, "regs: THRESHOLD");
+    host_write(ADDRESS_THRESHOLD + 16'h0003, 32'h8000_0001);
+    threshold_value = 32'h8000_0001;
+    expect_read(ADDRESS_THRESHOLD + 16'h0002, 32'h8000_0001, "regs: THRESHOLD written with address bits 1:0 set");
     for (int word = 0; word < 32; word++)
       case_preamble[word] = xorshift(test_random);
     write_preamble();
     for (int word = 0; word < 32; word++)
       expect_read(ADDRESS_PREAMBLE + 16'(4 * word), case_preamble[word], $sformatf("regs: PREAMBLE%0d", word));
 
-    // unmapped addresses and read-only registers
-    unmapped = '{16'h0020, 16'h0024, 16'h00FC, 16'h0180, 16'h0200, 16'h8010, 16'hFFFC};
+    // unmapped addresses and read-only registers, including aliases of THRESHOLD
+    unmapped = '{16'h0024, 16'h0060, 16'h00FC, 16'h0180, 16'h0200, 16'h1020, 16'h8010, 16'h8020, 16'hFFFC};
     foreach (unmapped[i]) begin
       host_write(unmapped[i], 32'hFFFF_FFFF);
       expect_read(unmapped[i], 32'd0, "regs: unmapped address");
@@ -1285,6 +1338,7 @@
     expect_read(ADDRESS_RESULT_LO, 32'd0, "regs: RESULT_LO after a write");
     expect_read(ADDRESS_RATE, 32'hA5C3_5A3C, "regs: RATE after writes elsewhere");
     expect_read(ADDRESS_ACCEL, 32'h8001_7FFE, "regs: ACCEL after writes elsewhere");
+    expect_read(ADDRESS_THRESHOLD, 32'h8000_0001, "regs: THRESHOLD after writes elsewhere");
     expect_read(ADDRESS_PREAMBLE + 16'h0010, case_preamble[4], "regs: PREAMBLE4 after writes elsewhere");
     expect_idle(1'b0, 1'b0, 1'b0, 1'b0, "regs: idle CTRL writes");
 
@@ -1295,6 +1349,7 @@
     read_status(status);
     if (!status[STATUS_BUSY] || status[19:16] !== 4'd1)
       fail($sformatf("regs: STATUS %h after START", status));
+    write_threshold(32'd0);
     host_write(ADDRESS_CTRL, CTRL_START);
     host_write(ADDRESS_PREAMBLE + 16'h0014, ~saved);
     host_write(ADDRESS_RATE, case_config[0] ^ 32'h0123_4567);
@@ -1324,6 +1379,8 @@
     expect_read(ADDRESS_RATE, case_config[0] ^ 32'h0123_4567, "regs: RATE written during the search");
     expect_read(ADDRESS_ACCEL, ~case_config[1], "regs: ACCEL written during the search");
     expect_read(ADDRESS_CONFIG, case_config[2] ^ 32'h0000_0301, "regs: CONFIG written during the search");
+    expect_read(ADDRESS_THRESHOLD, 32'd0, "regs: THRESHOLD written during the search");
+    expect_weak(1'b1, "regs: THRESHOLD copied at START");
 
     // write one to clear
     host_write(ADDRESS_STATUS, 32'h0000_0000);
@@ -1342,8 +1399,10 @@
     int frozen;
     int threshold;
 
-    // abort just after sample 1,030 of pass 2, with the stream held
+    // abort just after sample 1,030 of pass 2, with the stream held and a THRESHOLD above
+    // every peak, so that the aborted record would show weak if it were not cleared
     prepare_case("lag35");
+    write_threshold(32'hFFFF_FFFF);
     stop_segment = 2;
     stop_position = 1031;
     start_search();
@@ -1358,6 +1417,7 @@
     end_search();
     expect_idle(1'b0, 1'b1, 1'b0, 1'b0, "abort in pass 2");
     expect_result(aborted_word(search_seq, 1'b0), "abort in pass 2");
+    expect_read(ADDRESS_THRESHOLD, 32'hFFFF_FFFF, "abort in pass 2: THRESHOLD after the abort");
     stop_segment = -1;
 
     // a new burst and another case right after
@@ -1365,7 +1425,7 @@
     prepare_case("lag255");
     run_search(case_config[2][0], 30000, "abort, next search");
 
-    // abort in the middle of the readout, with one word on offer
+    // abort in the middle of the readout, with one word on offer, after a weak record
     place_source(0, 0);
     prepare_case("fullscale");
     threshold = 500 + draw(3000);
@@ -1389,6 +1449,9 @@
     end_search();
     expect_idle(1'b0, 1'b1, 1'b0, 1'b0, "abort in readout");
     expect_result(aborted_word(search_seq, 1'b0), "abort in readout");
+    if (got_data[0][RECORD_WEAK] !== 1'b1)
+      fail($sformatf("abort in readout: record %h went out without weak", got_data[0]));
+    expect_read(ADDRESS_THRESHOLD, 32'hFFFF_FFFF, "abort in readout: THRESHOLD after the abort");
 
     // ABORT alone, and with START, while idle
     host_write(ADDRESS_CTRL, CTRL_ABORT);
@@ -1447,6 +1510,69 @@
       fail($sformatf("misframe: %0d samples discarded before segment 0", discarded));
   endtask
 
+  task automatic test_threshold();
+    logic [31:0] peak;
+    logic [31:0] levels [0:4];
+    logic [31:0] status;
+    bit weak_levels [0:4];
+
+    // below, at and above the peak, then values only an unsigned compare puts above it
+    prepare_case("lag31");
+    peak = 32'(peak_magnitude(case_expected[0]));
+    levels = '{peak - 32'd1, peak, peak + 32'd1, 32'h8000_0000, 32'hFFFF_FFFF};
+    weak_levels = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
+    foreach (levels[i]) begin
+      write_threshold(levels[i]);
+      expect_read(ADDRESS_THRESHOLD, levels[i], "threshold: read-back");
+      run_search(case_config[2][0], 30000, $sformatf("threshold %h against peak %h", levels[i], peak));
+      expect_weak(weak_levels[i], $sformatf("threshold %h against peak %h", levels[i], peak));
+    end
+
+    // written during streaming, with a refused START after it: the copy stays
+    start_search();
+    wait_for_sample(3, 200 + draw(600));
+    write_threshold(32'd0);
+    read_status(status);
+    if (!status[STATUS_BUSY] || !status[STATUS_STREAMING])
+      fail($sformatf("threshold: STATUS %h, the write did not come while streaming", status));
+    expect_read(ADDRESS_THRESHOLD, 32'd0, "threshold: written while streaming");
+    host_write(ADDRESS_CTRL, CTRL_START);
+    wait_sequence(30000, "threshold, written while streaming");
+    check_sequence(case_config[2][0], "threshold, written while streaming");
+    end_search();
+    expect_idle(1'b0, 1'b0, 1'b1, 1'b0, "threshold, written while streaming");
+    expect_weak(1'b1, "threshold, written while streaming");
+    host_write(ADDRESS_STATUS, 32'h0000_0200);
+
+    // written during the merge, after the last sample and before the record
+    start_search();
+    wait (frame_pass == PASSES);
+    write_threshold(peak + 32'd1);
+    if (got_count != 0)
+      fail("threshold: the record went out before the write in the merge");
+    expect_read(ADDRESS_THRESHOLD, peak + 32'd1, "threshold: written during the merge");
+    wait_sequence(30000, "threshold, written during the merge");
+    check_sequence(case_config[2][0], "threshold, written during the merge");
+    end_search();
+    expect_weak(1'b0, "threshold, written during the merge");
+
+    // the next START takes the new value
+    run_search(case_config[2][0], 30000, "threshold, next search");
+    expect_weak(1'b1, "threshold, next search");
+
+    // a weak record still sends the whole readout
+    prepare_case("workload");
+    write_threshold(32'(peak_magnitude(case_expected[0])) + 32'd1);
+    run_search(1'b1, 30000, "threshold, weak record with readout");
+    expect_weak(1'b1, "threshold, weak record with readout");
+
+    // an all-zero window has a peak of 0
+    prepare_case("zero");
+    write_threshold(32'd1);
+    run_search(1'b1, 30000, "threshold, zero window");
+    expect_weak(1'b1, "threshold, zero window");
+  endtask
+
   // ---------------------------------------------------------------------------------------------
   // main
 
@@ -1490,6 +1616,7 @@
       "regs": watchdog_cycles = 60000;
       "abort": watchdog_cycles = 100000;
       "misframe": watchdog_cycles = 100000;
+      "threshold": watchdog_cycles = 300000;
       default: watchdog_cycles = 1000;
     endcase
 
@@ -1511,6 +1638,7 @@
       "regs": test_regs();
       "abort": test_abort();
       "misframe": test_misframe();
+      "threshold": test_threshold();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     repeat (20) @(posedge core_clk);
