// Unit testbench of the register port with the preamble store and both reset synchronizers
module tb_caf_regs;
  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CTRL      = 16'h0004;
  localparam logic [15:0] ADDR_CONFIG    = 16'h0008;
  localparam logic [15:0] ADDR_STATUS    = 16'h000C;
  localparam logic [15:0] ADDR_RATE      = 16'h0010;
  localparam logic [15:0] ADDR_ACCEL     = 16'h0014;
  localparam logic [15:0] ADDR_RESULT_LO = 16'h0018;
  localparam logic [15:0] ADDR_RESULT_HI = 16'h001C;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0020;
  localparam logic [15:0] ADDR_PREAMBLE  = 16'h0100;
  localparam int          HOST_HALF      = 5000;
  localparam int          CORE_HALF      = 488;
  localparam int          ACCESS_LIMIT   = 40;

  logic        host_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        host_rst_pin;
  logic        core_rst_pin;
  logic        host_rst_n;
  logic        core_rst_n;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        start;
  logic        abort;
  logic        cfg_readout;
  logic [3:0]  cfg_shift;
  logic [31:0] cfg_rate;
  logic [31:0] cfg_accel;
  logic [31:0] cfg_threshold;
  logic        pre_we;
  logic [4:0]  pre_addr;
  logic [31:0] pre_wdata;
  logic [31:0] pre_rdata;
  logic [31:0] seq_status = 32'h0003_0870;
  logic [63:0] last_record = 64'h5A00_1234_0F0E_2A11;
  logic        sequence_open = 1'b0;
  logic        weak_seen = 1'b0;
  logic        weak_clear;
  logic [8:0]  chip_index = '0;
  logic [1:0]  chip;

  always #(HOST_HALF) host_clk = ~host_clk;

  initial begin
    #(137);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  caf_reset_sync u_host_reset (
    .clk   (host_clk),
    .arst_n(host_rst_pin),
    .rst_n (host_rst_n)
  );

  caf_reset_sync u_core_reset (
    .clk   (core_clk),
    .arst_n(core_rst_pin),
    .rst_n (core_rst_n)
  );

  caf_regs dut (
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .start      (start),
    .abort      (abort),
    .cfg_readout(cfg_readout),
    .cfg_shift  (cfg_shift),
    .cfg_rate   (cfg_rate),
    .cfg_accel  (cfg_accel),
    .cfg_threshold(cfg_threshold),
    .pre_we     (pre_we),
    .pre_addr   (pre_addr),
    .pre_wdata  (pre_wdata),
    .pre_rdata  (pre_rdata),
    .seq_status (seq_status),
    .last_record(last_record),
    .sequence_open(sequence_open),
    .weak_seen  (weak_seen),
    .weak_clear (weak_clear)
  );

  caf_preamble u_preamble (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .we        (pre_we),
    .addr      (pre_addr),
    .wdata     (pre_wdata),
    .rdata     (pre_rdata),
    .chip_index(chip_index),
    .chip      (chip)
  );

  int errors = 0;
  int starts = 0;
  int aborts = 0;
  int weak_clears = 0;
  int preamble_writes = 0;
  int core_accesses = 0;
  int fastest = 1000;
  int slowest = 0;
  bit core_guard = 1'b0;
  bit measuring = 1'b0;
  int writes_kept = 0;
  int writes_lost = 0;
  int acks_cut = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // core side monitors
  always @(posedge core_clk) begin
    if (start === 1'b1) starts++;
    if (abort === 1'b1) aborts++;
    if (weak_clear === 1'b1) weak_clears++;
    if (pre_we === 1'b1) preamble_writes++;
    if (dut.exec === 1'b1) core_accesses++;
  end

  logic start_before = 1'b0;
  logic abort_before = 1'b0;

  always @(posedge core_clk) begin
    if (start === 1'b1 && start_before === 1'b1) fail("start wider than one cycle");
    if (abort === 1'b1 && abort_before === 1'b1) fail("abort wider than one cycle");
    if (start === 1'b1 && abort === 1'b1) fail("start and abort together");
    start_before = start;
    abort_before = abort;
  end

  // Flips sequence_open at the edge that ends the cycle in which a CTRL write is carried out, so
  // that the abort pulse's cycle sees the other value.
  bit flip_at_exec = 1'b0;

  always @(posedge core_clk) begin
    if (flip_at_exec && dut.exec === 1'b1 && dut.write_ctrl === 1'b1) begin
      sequence_open <= ~sequence_open;
      flip_at_exec = 1'b0;
    end
  end

  // host side monitors
  logic ack_before = 1'b0;

  always @(posedge host_clk) begin
    if (reg_ack === 1'b1 && ack_before === 1'b1) fail("reg_ack wider than one cycle");
    if (host_rst_pin === 1'b0 && reg_ack !== 1'b0) fail("reg_ack high in host reset");
    ack_before = reg_ack;
  end

  always @(posedge reg_ack) begin
    if (host_rst_pin !== 1'b1) fail("reg_ack rose in host reset");
    if (core_guard) fail("reg_ack rose while the core is in reset");
  end

  always @(negedge host_rst_pin) begin
    if (reg_ack === 1'b1) acks_cut++;
    #1;
    if (reg_ack !== 1'b0) fail("reg_ack did not fall with the host reset");
  end

  // One access, from just after a host edge. Returns 1 when a host reset abandons it.
  task automatic host_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit abandoned);
    int cycles;
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    cycles    = 0;
    abandoned = 1'b0;
    forever begin
      @(posedge host_clk or negedge host_rst_pin);
      if (host_rst_pin !== 1'b1) begin
        abandoned = 1'b1;
        break;
      end
      cycles++;
      if (reg_ack === 1'b1) break;
      if (cycles > ACCESS_LIMIT && !core_guard && core_rst_pin) begin
        fail($sformatf("access to %h never completes", addr));
        break;
      end
    end
    rdata = reg_rdata;
    if (measuring) begin
      fastest = (cycles < fastest) ? cycles : fastest;
      slowest = (cycles > slowest) ? cycles : slowest;
    end
    if (abandoned) begin
      reg_req = 1'b0;
    end else begin
      #1000;
      reg_req   = 1'b0;
      reg_we    = 1'($urandom);
      reg_addr  = 16'($urandom);
      reg_wdata = $urandom;
    end
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    bit          abandoned;
    host_access(1'b1, addr, data, ignored, abandoned);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    bit abandoned;
    host_access(1'b0, addr, '0, data, abandoned);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    read(addr, data);
    if (data !== want) fail($sformatf("%s: %h reads %h, want %h", what, addr, data, want));
  endtask

  task automatic host_idle(input int cycles);
    repeat (cycles) @(posedge host_clk);
    #1000;
  endtask

  // The sequence is open while busy, until a test closes it
  task automatic set_busy(input logic busy);
    @(negedge core_clk);
    seq_status[0] = busy;
    sequence_open = busy;
    repeat (3) @(negedge core_clk);
    @(posedge host_clk);
    #1000;
  endtask

  function automatic logic [31:0] status_word(input logic start_refused,
                                              input logic preamble_refused);
    logic [31:0] word;
    word     = seq_status;
    word[9]  = start_refused;
    word[10] = preamble_refused;
    word[12] = weak_seen;
    return word;
  endfunction

  logic [31:0] preamble [32];
  logic [15:0] unmapped [7] = '{16'h0024, 16'h00FC, 16'h0180, 16'h0200, 16'h8108, 16'h8010,
                                16'hFFFC};

  // register map, handshake and refusals
  task automatic test_registers();
    logic [31:0] data;
    int          previous;
    int          aborts_previous;
    int          clears_previous;

    aborts_previous = aborts;
    measuring = 1'b1;

    expect_read(ADDR_ID, 32'hCAF0_0404, "ID");
    expect_read(ADDR_CTRL, '0, "CTRL");
    expect_read(ADDR_CONFIG, '0, "CONFIG reset");
    expect_read(ADDR_STATUS, status_word(1'b0, 1'b0), "STATUS reset");
    expect_read(ADDR_RATE, '0, "RATE reset");
    expect_read(ADDR_ACCEL, '0, "ACCEL reset");
    expect_read(ADDR_THRESHOLD, '0, "THRESHOLD reset");
    if (cfg_threshold !== '0) fail("THRESHOLD output after reset");
    expect_read(ADDR_RESULT_LO, last_record[31:0], "RESULT_LO");
    expect_read(ADDR_RESULT_HI, last_record[63:32], "RESULT_HI");
    for (int word = 0; word < 32; word++) begin
      expect_read(ADDR_PREAMBLE + 16'(4 * word), '0, "preamble reset");
    end

    // configuration
    write(ADDR_CONFIG, 32'hFFFF_FFFF);
    expect_read(ADDR_CONFIG, 32'h0000_0F01, "CONFIG");
    if (cfg_readout !== 1'b1 || cfg_shift !== 4'hF) fail("CONFIG outputs");
    write(ADDR_CONFIG, 32'h0000_0500);
    expect_read(ADDR_CONFIG, 32'h0000_0500, "CONFIG");
    if (cfg_readout !== 1'b0 || cfg_shift !== 4'h5) fail("CONFIG outputs");
    write(ADDR_RATE, 32'h8765_4321);
    write(ADDR_ACCEL, 32'hFFFF_FF00);
    expect_read(ADDR_RATE, 32'h8765_4321, "RATE");
    expect_read(ADDR_ACCEL, 32'hFFFF_FF00, "ACCEL");
    write(ADDR_THRESHOLD, 32'hA5C3_0F96);
    expect_read(ADDR_THRESHOLD, 32'hA5C3_0F96, "THRESHOLD");
    if (cfg_threshold !== 32'hA5C3_0F96) fail("THRESHOLD output");
    write(ADDR_THRESHOLD, 32'h0002_D000);
    expect_read(ADDR_THRESHOLD, 32'h0002_D000, "THRESHOLD");
    if (cfg_rate !== 32'h8765_4321 || cfg_accel !== 32'hFFFF_FF00) fail("RATE and ACCEL outputs");

    // address bits 1:0 are ignored
    write(ADDR_RATE | 16'h3, 32'h1357_9BDF);
    expect_read(ADDR_RATE | 16'h2, 32'h1357_9BDF, "RATE, low address bits");

    // preamble
    for (int word = 0; word < 32; word++) begin
      preamble[word] = $urandom;
      write(ADDR_PREAMBLE + 16'(4 * word), preamble[word]);
    end
    for (int word = 31; word >= 0; word--) begin
      expect_read(ADDR_PREAMBLE + 16'(4 * word), preamble[word], "preamble");
    end
    for (int index = 0; index < 512; index += 37) begin
      chip_index = 9'(index);
      #1;
      if (chip !== preamble[index / 16][2 * (index % 16) +: 2]) fail("chip read");
    end

    // unmapped addresses read 0 and ignore writes
    previous = preamble_writes;
    foreach (unmapped[n]) begin
      write(unmapped[n], 32'hFFFF_FFFF);
      expect_read(unmapped[n], '0, "unmapped");
    end
    if (preamble_writes != previous) fail("unmapped write reached the preamble");
    expect_read(ADDR_RATE, 32'h1357_9BDF, "RATE after unmapped writes");
    expect_read(ADDR_PREAMBLE + 16'h8, preamble[2], "preamble after unmapped writes");
    expect_read(ADDR_CONFIG, 32'h0000_0500, "CONFIG after unmapped writes");

    // START and ABORT while idle
    previous = starts;
    clears_previous = weak_clears;
    write(ADDR_CTRL, 32'h1);
    host_idle(2);
    if (starts != previous + 1 || aborts != aborts_previous) fail("START while idle");
    if (weak_clears != clears_previous + 1) fail("WEAK_SEEN not cleared by an accepted START");
    write(ADDR_CTRL, 32'h2);
    write(ADDR_CTRL, 32'h3);
    write(ADDR_CTRL, 32'h0);
    host_idle(2);
    if (starts != previous + 1 || aborts != aborts_previous) begin
      fail("ABORT or CTRL 0 while idle acted");
    end
    expect_read(ADDR_STATUS, status_word(1'b0, 1'b0), "STATUS after idle CTRL writes");

    // while busy
    set_busy(1'b1);
    previous = starts;
    write(ADDR_CTRL, 32'h1);
    expect_read(ADDR_STATUS, status_word(1'b1, 1'b0), "START_REFUSED");
    write(ADDR_CTRL, 32'h2);
    host_idle(2);
    if (starts != previous || aborts != aborts_previous + 1) fail("START or ABORT while busy");
    write(ADDR_STATUS, 32'h0000_0200);
    expect_read(ADDR_STATUS, status_word(1'b0, 1'b0), "START_REFUSED cleared");
    write(ADDR_CTRL, 32'h3);
    host_idle(2);
    if (starts != previous || aborts != aborts_previous + 2) fail("START with ABORT while busy");
    expect_read(ADDR_STATUS, status_word(1'b0, 1'b0), "START with ABORT is not refused");
    expect_read(ADDR_CTRL, '0, "CTRL reads 0");

    // after the last word an ABORT is ignored, and a START with it is refused
    sequence_open = 1'b0;
    write(ADDR_CTRL, 32'h2);
    expect_read(ADDR_STATUS, status_word(1'b0, 1'b0), "ABORT after the last word");
    write(ADDR_CTRL, 32'h3);
    host_idle(2);
    if (starts != previous || aborts != aborts_previous + 4) fail("START with ABORT after the last word");
    expect_read(ADDR_STATUS, status_word(1'b1, 1'b0), "START with ABORT after the last word is refused");
    write(ADDR_STATUS, 32'h0000_0200);

    // the flag counts in the abort pulse's cycle
    flip_at_exec = 1'b1;
    write(ADDR_CTRL, 32'h3);
    expect_read(ADDR_STATUS, status_word(1'b0, 1'b0), "START with ABORT, flag set in the pulse's cycle");
    flip_at_exec = 1'b1;
    write(ADDR_CTRL, 32'h3);
    expect_read(ADDR_STATUS, status_word(1'b1, 1'b0), "START with ABORT, flag clear in the pulse's cycle");
    write(ADDR_STATUS, 32'h0000_0200);
    if (aborts != aborts_previous + 6) fail("abort pulses after the last word");
    sequence_open = 1'b1;

    // WEAK_SEEN is read from the output stage, and a refused START or a STATUS write without bit
    // 12 leaves it
    clears_previous = weak_clears;
    weak_seen = 1'b1;
    write(ADDR_CTRL, 32'h1);
    write(ADDR_STATUS, 32'h0000_0200);
    expect_read(ADDR_STATUS, status_word(1'b0, 1'b0), "WEAK_SEEN");
    if (weak_clears != clears_previous) fail("WEAK_SEEN cleared by a refused START or bit 12 at 0");
    write(ADDR_STATUS, 32'h0000_1000);
    if (weak_clears != clears_previous + 1) fail("WEAK_SEEN not cleared by a write of 1 to bit 12");
    weak_seen = 1'b0;

    previous = preamble_writes;
    write(ADDR_PREAMBLE + 16'h14, ~preamble[5]);
    expect_read(ADDR_PREAMBLE + 16'h14, preamble[5], "preamble write while busy");
    if (preamble_writes != previous) fail("preamble written while busy");
    write(ADDR_CTRL, 32'h1);
    expect_read(ADDR_STATUS, status_word(1'b1, 1'b1), "both refusals");
    write(ADDR_STATUS, 32'hFFFF_F9FF);
    expect_read(ADDR_STATUS, status_word(1'b1, 1'b1), "STATUS write of other bits");
    write(ADDR_STATUS, 32'h0000_0400);
    expect_read(ADDR_STATUS, status_word(1'b1, 1'b0), "PREAMBLE_REFUSED cleared alone");
    write(ADDR_STATUS, 32'h0000_0600);
    expect_read(ADDR_STATUS, status_word(1'b0, 1'b0), "both cleared");

    // RATE, ACCEL and CONFIG can be written while busy
    write(ADDR_RATE, 32'h2468_ACE0);
    write(ADDR_CONFIG, 32'h0000_0801);
    expect_read(ADDR_RATE, 32'h2468_ACE0, "RATE while busy");
    expect_read(ADDR_CONFIG, 32'h0000_0801, "CONFIG while busy");
    set_busy(1'b0);

    // back to back, reg_req held high
    for (int n = 0; n < 16; n++) begin
      expect_read((n % 2) ? ADDR_RATE : ADDR_PREAMBLE + 16'(4 * n),
                  (n % 2) ? 32'h2468_ACE0 : preamble[n], "back to back");
    end
    measuring = 1'b0;
  endtask

  // host reset alone at a random phase of an access
  task automatic test_host_reset(input int rounds);
    logic [31:0] before_value;
    logic [31:0] wanted;
    logic [31:0] ignored;
    logic [31:0] data;
    bit          abandoned;
    int          accesses_before;
    int          starts_before;

    for (int round = 0; round < rounds; round++) begin
      read(ADDR_RATE, before_value);
      wanted          = $urandom;
      accesses_before = core_accesses;
      starts_before   = starts;
      fork
        begin
          #($urandom_range(70000));
          host_rst_pin = 1'b0;
          #($urandom_range(5000, 40000));
          host_rst_pin = 1'b1;
        end
      join_none
      host_access(1'b1, ADDR_RATE, wanted, ignored, abandoned);
      if (!abandoned) begin
        wait (host_rst_pin === 1'b0);
      end
      wait (host_rst_pin === 1'b1);

      // first host cycle after the reset ends
      @(posedge host_clk);
      #1000;
      read(ADDR_RATE, data);
      if (core_accesses > accesses_before + 1) begin
        writes_kept++;
        if (data !== wanted) fail("host reset: write that reached the core is lost");
      end else begin
        writes_lost++;
      end
      if (core_accesses <= accesses_before + 1 && data !== before_value) begin
        fail("host reset: write that did not reach the core took effect");
      end
      expect_read(ADDR_RATE, data, "host reset, value holds");
      if (starts != starts_before) fail("host reset disturbed the core");
    end
  endtask

  // core reset alone
  task automatic test_core_reset(input int rounds);
    logic [31:0] data;
    logic [31:0] wanted;
    logic [31:0] ignored;
    bit          abandoned;

    // access started while the core is in reset waits for it
    write(ADDR_ACCEL, 32'h1111_2222);
    set_busy(1'b1);
    write(ADDR_CTRL, 32'h1);
    set_busy(1'b0);
    #($urandom_range(9000));
    core_rst_pin = 1'b0;
    host_idle(3);
    core_guard = 1'b1;
    fork
      begin
        host_idle(12);
        #($urandom_range(9000));
        core_guard   = 1'b0;
        core_rst_pin = 1'b1;
      end
    join_none
    host_access(1'b1, ADDR_RATE, 32'hCAFE_F00D, ignored, abandoned);
    if (core_rst_pin !== 1'b1) fail("access completed while the core is in reset");
    expect_read(ADDR_RATE, 32'hCAFE_F00D, "write carried out after core reset");
    expect_read(ADDR_ACCEL, '0, "ACCEL after core reset");
    expect_read(ADDR_CONFIG, '0, "CONFIG after core reset");
    expect_read(ADDR_STATUS, status_word(1'b0, 1'b0), "STATUS after core reset");
    expect_read(ADDR_PREAMBLE + 16'h8, '0, "preamble after core reset");

    // access in the first host cycle after the core reset ends
    for (int round = 0; round < rounds; round++) begin
      write(ADDR_RATE, 32'h0BAD_0000 + 32'(round));
      host_idle(1);
      #($urandom_range(9000));
      core_rst_pin = 1'b0;
      #($urandom_range(3000, 30000));
      core_rst_pin = 1'b1;
      @(posedge host_clk);
      #1000;
      expect_read(ADDR_RATE, '0, "first host cycle after core reset");
    end

    // core reset at a random phase of a write
    for (int round = 0; round < rounds; round++) begin
      wanted = $urandom;
      fork
        begin
          #($urandom_range(70000));
          core_rst_pin = 1'b0;
          #($urandom_range(1000, 40000));
          core_rst_pin = 1'b1;
        end
      join_none
      host_access(1'b1, ADDR_RATE, wanted, ignored, abandoned);
      wait (core_rst_pin === 1'b1);
      host_idle(1);
      read(ADDR_RATE, data);
      if (data !== wanted && data !== '0) fail("core reset mid-write left a wrong value");
    end
  endtask

  initial begin
    #(5ms);
    $fatal(1, "tb_caf_regs timed out");
  end

  // both resets from power-up
  initial begin
    host_rst_pin = 1'b0;
    core_rst_pin = 1'b0;
    #(23000);
    core_rst_pin = 1'b1;
    #(31000);
    host_rst_pin = 1'b1;
    host_idle(3);

    test_registers();
    test_host_reset(40);
    test_core_reset(20);
    test_host_reset(10);
    core_rst_pin = 1'b0;
    host_idle(2);
    core_rst_pin = 1'b1;
    host_idle(1);
    test_registers();

    $display("tb_caf_regs: accesses took %0d to %0d host cycles", fastest, slowest);
    $display("tb_caf_regs: host resets kept %0d writes, lost %0d, cut %0d acknowledges",
             writes_kept, writes_lost, acks_cut);
    $display("tb_caf_regs: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "tb_caf_regs FAILED");
    end
    $display("PASS tb_caf_regs");
    $finish;
  end

endmodule
