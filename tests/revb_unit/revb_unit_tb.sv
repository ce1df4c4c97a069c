`timescale 1ns/1ps

// The stash fell back bit of rev B's lock-overflow register, which no fault-free traffic at the block's ports sets.
// A write-through stash decision is driven into the lock manager, and the bit is read and cleared through the
// register block's ring side.
module revb_unit_tb;
  import l2c_pkg::*;

  localparam bit [7:0] ADDRESS_INFO = 8'h00;
  localparam bit [7:0] ADDRESS_UNLOCK = 8'h04;
  localparam bit [7:0] ADDRESS_OVERFLOW = 8'h05;
  localparam bit [7:0] ADDRESS_OVERFLOW_LOG = 8'h10;
  localparam bit [7:0] ADDRESS_OVERFLOW_MAP = 8'h20;
  localparam bit [31:0] FELL_BACK = 32'h100;

  logic           clk;
  logic           rst_n;

  // lock manager
  logic           accepted;
  logic [26:0]    accepted_line;
  logic           lock_room;
  logic           decision_valid;
  decision_t      decision;
  logic           stash_hold;
  logic           unlock_valid;
  logic [26:0]    unlock_address;
  logic           unlock_ready;
  logic           unlock_busy;
  logic           unlock_request_valid;
  logic [26:0]    unlock_request_line;
  logic [31:0]    overflow_status;
  logic [8*27-1:0] overflow_log;
  logic [255:0]   overflow_map;
  logic           clear_log;
  logic           clear_map;
  logic           clear_fell_back;

  // register block
  logic           core_ready;
  logic           request;
  logic           request_write;
  logic [7:0]     request_address;
  logic [31:0]    request_data;
  logic           acknowledge;
  logic [1:0]     answer_status;
  logic [31:0]    answer_data;
  logic           ecc_data_corrected;
  logic           ecc_data_uncorrectable;
  logic           ecc_tag_corrected;
  logic           ecc_tag_uncorrectable;
  logic [26:0]    ecc_line_address;
  logic           inject_data_arm;
  logic           inject_tag_arm;
  logic [6:0]     inject_first;
  logic [6:0]     inject_second;
  logic           inject_both;
  logic           inject_data_done;
  logic           inject_tag_done;
  logic           mem_read_error;
  logic           mem_write_error;

  // the ports are joined by name, so that a lock manager without the clear input still builds
  l2c_lock_manager u_lock_manager (.*);
  l2c_regs u_regs (.*);

  longint cycle;

  initial begin
    clk = 0;
    forever #4.1665 clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    if (cycle > 20000)
      fail("watchdog: still running after 20000 cycles");

  function automatic void fail(string reason);
    $display("REVB UNIT FAIL at cycle %0d: %s", cycle, reason);
    $error("%s", reason);
    $finish;
  endfunction

  // one register access as the ring node makes it: request level with held fields, answer on the acknowledge
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data, output bit [31:0] value);
    int waited;
    @(negedge clk);
    request_write = write;
    request_address = address;
    request_data = data;
    request = 1'b1;
    waited = 0;
    while (acknowledge !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 100)
        fail($sformatf("no acknowledge for register %h", address));
    end
    if (answer_status !== 2'd0)
      fail($sformatf("register %h answered status %0d", address, answer_status));
    value = answer_data;
    request = 1'b0;
    waited = 0;
    while (acknowledge !== 1'b0) begin
      @(negedge clk);
      waited++;
      if (waited > 100)
        fail($sformatf("acknowledge for register %h never fell", address));
    end
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic write_register(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] value;
    access(1'b1, address, data, value);
  endtask

  // a stash taken at the port and decided some cycles later, as the tag pipeline reports it
  task automatic decide_stash(input bit [26:0] line, input outcome_t outcome, input bit lock_failed);
    @(negedge clk);
    accepted = 1'b1;
    accepted_line = line;
    @(negedge clk);
    accepted = 1'b0;
    repeat (3) @(negedge clk);
    decision = '0;
    decision.kind = KIND_STASH;
    decision.outcome = outcome;
    decision.line = line;
    decision.tag_write = outcome == OUT_STASH_WAY;
    decision.lock_failed = lock_failed;
    decision_valid = 1'b1;
    @(negedge clk);
    decision_valid = 1'b0;
    decision = '0;
    repeat (2) @(negedge clk);
  endtask

  task automatic decide_core(input kind_t kind, input outcome_t outcome, input bit [26:0] line);
    @(negedge clk);
    decision = '0;
    decision.kind = kind;
    decision.outcome = outcome;
    decision.line = line;
    decision_valid = 1'b1;
    @(negedge clk);
    decision_valid = 1'b0;
    decision = '0;
    repeat (2) @(negedge clk);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    bit [26:0] line_a;
    bit [26:0] line_b;
    bit [26:0] line_c;
    bit [31:0] value;
    cycle = 0;
    rst_n = 1'b0;
    core_ready = 1'b1;
    accepted = 1'b0;
    accepted_line = '0;
    decision_valid = 1'b0;
    decision = '0;
    request = 1'b0;
    request_write = 1'b0;
    request_address = '0;
    request_data = '0;
    ecc_data_corrected = 1'b0;
    ecc_data_uncorrectable = 1'b0;
    ecc_tag_corrected = 1'b0;
    ecc_tag_uncorrectable = 1'b0;
    ecc_line_address = '0;
    inject_data_done = 1'b0;
    inject_tag_done = 1'b0;
    mem_read_error = 1'b0;
    mem_write_error = 1'b0;
    line_a = 27'h2a5_a503;
    line_b = 27'h13c_0f03;
    line_c = 27'h7ff_ff90;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    expect_register(ADDRESS_OVERFLOW, 32'd0, "reset value");

    // a stash into a way, and a failed lock that still goes into its way: no fall-back
    decide_stash(line_a, OUT_STASH_WAY, 1'b0);
    expect_register(ADDRESS_OVERFLOW, 32'd0, "stash into a way");
    decide_stash(line_a, OUT_STASH_WAY, 1'b1);
    expect_register(ADDRESS_OVERFLOW, 32'd1, "failed lock in its target way");
    expect_register(ADDRESS_OVERFLOW_LOG, {5'd0, line_a}, "log after a failed lock in its target way");
    expect_register(ADDRESS_OVERFLOW_MAP, 32'h0000_0008, "bitmap after a failed lock in set 3");

    // core requests that go to memory without a way are not stashes
    decide_core(KIND_READ, OUT_FILL_NOALLOC, line_b);
    decide_core(KIND_WRITE, OUT_WRITE_MERGE, line_b);
    expect_register(ADDRESS_OVERFLOW, 32'd1, "core requests without a way");

    // a plain write-through stash sets the bit, which stays set
    decide_stash(line_b, OUT_STASH_THROUGH, 1'b0);
    expect_register(ADDRESS_OVERFLOW, FELL_BACK | 32'd1, "write-through stash");
    expect_register(ADDRESS_OVERFLOW_LOG + 8'd1, 32'd0, "log after a plain write-through stash");
    expect_register(ADDRESS_OVERFLOW, FELL_BACK | 32'd1, "write-through stash, read again");
    decide_stash(line_c, OUT_STASH_WAY, 1'b0);
    write_register(ADDRESS_UNLOCK, {5'd0, line_a});
    while (unlock_request_valid !== 1'b1)
      @(negedge clk);
    decide_core(KIND_UNLOCK, OUT_UNLOCK, unlock_request_line);
    expect_register(ADDRESS_UNLOCK, 32'd0, "unlock decided");
    expect_register(ADDRESS_OVERFLOW, FELL_BACK | 32'd1, "later stash and unlock");

    // the log and bitmap clears leave it, and its own clear leaves them
    write_register(ADDRESS_OVERFLOW, 32'h1);
    expect_register(ADDRESS_OVERFLOW, FELL_BACK, "log cleared");
    write_register(ADDRESS_OVERFLOW, 32'h2);
    expect_register(ADDRESS_OVERFLOW, FELL_BACK, "bitmap cleared");
    expect_register(ADDRESS_OVERFLOW_MAP, 32'd0, "bitmap cleared");
    write_register(ADDRESS_OVERFLOW, FELL_BACK);
    expect_register(ADDRESS_OVERFLOW, 32'd0, "stash bit cleared");

    // a failed lock written through sets it with its log entry; a clear of the bit keeps the entry
    decide_stash(line_c, OUT_STASH_THROUGH, 1'b1);
    expect_register(ADDRESS_OVERFLOW, FELL_BACK | 32'd1, "failed lock written through");
    expect_register(ADDRESS_OVERFLOW_LOG, {5'd0, line_c}, "log after a failed lock written through");
    write_register(ADDRESS_OVERFLOW, FELL_BACK);
    expect_register(ADDRESS_OVERFLOW, 32'd1, "stash bit cleared, log kept");
    expect_register(ADDRESS_OVERFLOW_MAP + 8'd4, 32'h0001_0000, "bitmap after a failed lock in set 144");

    // two in a row, one clear
    decide_stash(line_a, OUT_STASH_THROUGH, 1'b0);
    decide_stash(line_b, OUT_STASH_THROUGH, 1'b0);
    expect_register(ADDRESS_OVERFLOW, FELL_BACK | 32'd1, "two write-through stashes");
    write_register(ADDRESS_OVERFLOW, FELL_BACK | 32'h3);
    expect_register(ADDRESS_OVERFLOW, 32'd0, "everything cleared");

    // a core reset clears it
    decide_stash(line_a, OUT_STASH_THROUGH, 1'b0);
    expect_register(ADDRESS_OVERFLOW, FELL_BACK, "write-through stash before a core reset");
    core_reset();
    expect_register(ADDRESS_OVERFLOW, 32'd0, "after a core reset");

    access(1'b0, ADDRESS_INFO, 32'd0, value);
    if (value[15:12] !== 4'd1)
      fail($sformatf("INFO reads %h, revision %0d, expected 1", value, value[15:12]));

    $display("REVB UNIT PASS");
    $finish;
  end

endmodule
