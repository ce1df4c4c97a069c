`timescale 1ns/1ps

package l2c_bench_pkg;
  import l2c_ref_model_pkg::*;

  localparam int UNSUPPORTED_SHAPES = 15;

  // the bench's state, its helpers and its tests; the top module runs the port channels on this state
  class l2c_bench;
    virtual l2c_tb_control_if control;

    real period_ns;
    string test_name;
    int seed;
    longint watchdog_cycles;
    l2c_random random;
    l2c_memory_store store;
    l2c_ref_model model;
    int line_buffers;
    int revision;
    int revision_expected;
    bit [31:0] info_expected;
    int rready_percent;
    int bready_percent;
    int core_epoch;

    l2c_read ar_queue[$];
    l2c_read reads_in_flight[16][$];
    int reads_outstanding;
    int reads_completed;
    int writes_completed;
    int stashes_accepted;
    int unlocks_done;
    int unlock_writes_answered;
    int lock_percent;
    l2c_write aw_queue[$];
    l2c_write w_queue[$];
    l2c_write writes_in_order[$];
    l2c_stash stash_queue[$];
    l2c_stash stash_unsettled[$];

    l2c_ring_access ring_frames[$];
    l2c_ring_access ring_pending[$];
    bit [47:0] ring_expected[longint];
    bit ring_busy;

    int set_cursor;
    int tag_cursor;
    bit traffic_run;
    bit stash_pause;
    bit core_pause;
    int traffic_threads;
    int core_traffic_left;

    function new(virtual l2c_tb_control_if control);
      this.control = control;
      period_ns = 8.333;
      void'($value$plusargs("period_ns=%f", period_ns));
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      random = new(seed);
      store = new;
      model = new(store);
      watchdog_cycles = 400000;
      line_buffers = 0;
      revision = 0;
      revision_expected = -1;
      void'($value$plusargs("revision=%d", revision_expected));
      rready_percent = 100;
      bready_percent = 100;
      core_epoch = 0;
      reads_outstanding = 0;
      reads_completed = 0;
      writes_completed = 0;
      stashes_accepted = 0;
      unlocks_done = 0;
      unlock_writes_answered = 0;
      ring_busy = 0;
      set_cursor = 11;
      tag_cursor = 0;
      traffic_run = 0;
      stash_pause = 0;
      core_pause = 0;
      traffic_threads = 0;
      core_traffic_left = 0;
      lock_percent = 10;
    endfunction

    function void check_read_beat(l2c_read read, int beat, bit [127:0] data, bit [1:0] resp);
      bit [31:0] address;
      bit [15:0] lanes;
      if (!read.supported) begin
        if (resp != RESP_SLVERR || data != '0)
          bench_fail($sformatf("unsupported read %h len %0d size %0d burst %0d beat %0d: resp %0d data %h",
                               read.address, read.length, read.size, read.burst, beat, resp, data));
        return;
      end
      if (resp != RESP_OKAY)
        bench_fail($sformatf("read %h ID %0d beat %0d answered %0d, expected OKAY", read.address, read.id, beat, resp));
      address = beat_address(read.address, read.length, read.size, read.burst, beat);
      lanes = beat_lanes(address, read.size);
      for (int lane = 0; lane < 16; lane++)
        if (lanes[lane]) begin
          int offset;
          bit [7:0] value;
          offset = {address[4], lane[3:0]};
          value = data[lane * 8 +: 8];
          if (!model.read_allows(read, offset, value, control.cycle))
            bench_fail($sformatf("read %h ID %0d (accepted at %0d) beat %0d byte %0d of line %h is %02h, allowed:%s",
                                 read.address, read.id, read.accepted, beat, offset, line_of(read.address), value,
                                 model.describe(line_of(read.address), offset)));
          model.learn(read, offset, value, control.cycle);
        end
    endfunction

    function void ring_answer(longint now, bit [47:0] frame);
      if (frame[47] != 1'b1 || frame[43:40] != 4'd1)
        bench_fail($sformatf("frame %h on ring_out matches no frame sent", frame));
      foreach (ring_pending[index]) begin
        l2c_ring_access access;
        access = ring_pending[index];
        if (access.sent >= 0 && access.sent < now && access.frame[46] == frame[46] &&
            access.frame[39:32] == frame[39:32] &&
            (!frame[46] || access.frame[31:0] == frame[31:0])) begin
          access.status = frame[45:44];
          access.data = frame[31:0];
          access.answered = now;
          access.done = 1;
          ring_pending.delete(index);
          return;
        end
      end
      bench_fail($sformatf("answer %h on ring_out matches no request to node 1 waiting for one", frame));
    endfunction

    // a request to node 1 that the caller waits for
    function l2c_ring_access ring_send(bit write, bit [7:0] register, bit [31:0] data);
      l2c_ring_access access;
      access = new;
      access.pass = 0;
      access.frame = ring_frame(1'b0, write, 2'd0, 4'd1, register, data);
      if (write && register == REG_UNLOCK)
        model.unlock_written(data[26:0]);
      ring_pending.push_back(access);
      ring_frames.push_back(access);
      return access;
    endfunction

    function void ring_pass(bit [47:0] frame);
      l2c_ring_access access;
      access = new;
      access.pass = 1;
      access.frame = frame;
      ring_frames.push_back(access);
    endfunction

    task ring_wait(l2c_ring_access access, int limit = 200);
      int waited;
      waited = 0;
      while (!access.done) begin
        @(posedge control.ring_clk);
        waited++;
        if (waited > limit)
          bench_fail($sformatf("no answer to ring %s of register %h within %0d ring cycles",
                               access.frame[46] ? "write" : "read ",
                               access.frame[39:32], limit));
      end
    endtask

    task ring_request(input bit write, input bit [7:0] register, input bit [31:0] data,
                                output l2c_ring_access access, input int limit = 200);
      while (ring_busy)
        @(posedge control.ring_clk);
      ring_busy = 1;
      access = ring_send(write, register, data);
      ring_wait(access, limit);
      ring_busy = 0;
    endtask

    task ring_read(input bit [7:0] register, output bit [31:0] value);
      l2c_ring_access access;
      ring_request(1'b0, register, 32'd0, access);
      if (access.status != STATUS_OK)
        bench_fail($sformatf("ring read of register %h answered with status %0d", register, access.status));
      value = access.data;
    endtask

    task ring_write(input bit [7:0] register, input bit [31:0] value);
      l2c_ring_access access;
      ring_request(1'b1, register, value, access);
      if (access.status != STATUS_OK)
        bench_fail($sformatf("ring write of register %h answered with status %0d", register, access.status));
    endtask

    task expect_register(input bit [7:0] register, input bit [31:0] expected, input string what);
      bit [31:0] value;
      ring_read(register, value);
      if (value != expected)
        bench_fail($sformatf("%s: register %h reads %h, expected %h", what, register, value, expected));
    endtask

    task wait_unlock_done(input string what);
      bit [31:0] value;
      for (int poll = 0; poll < 50; poll++) begin
        ring_read(REG_UNLOCK, value);
        if (value[0] == 1'b0)
          return;
      end
      bench_fail($sformatf("%s: UNLOCK still busy after 50 reads", what));
    endtask

    task unlock_line(input bit [26:0] line);
      ring_write(REG_UNLOCK, {5'd0, line});
      wait_unlock_done($sformatf("unlock of line %h", line));
    endtask

    // the lock-overflow register, its log and its bitmap against the model
    task check_overflow(input string what);
      bit [31:0] value;
      expect_register(REG_OVERFLOW, model.overflow_register(), {what, ", OVERFLOW"});
      for (int entry = 0; entry < model.overflow_entries; entry++) begin
        ring_read(REG_OVERFLOW_LOG + entry, value);
        if (value[26:0] != model.overflow_log[entry])
          bench_fail($sformatf("%s: overflow log entry %0d holds line %h, expected %h", what, entry, value[26:0],
                               model.overflow_log[entry]));
      end
      for (int word = 0; word < 8; word++)
        expect_register(REG_OVERFLOW_MAP + word, model.overflow_map[word * 32 +: 32], {what, ", OVERFLOW_MAP"});
    endtask

    // resets

    task core_reset_assert();
      #(period_ns * (0.2 + 0.6 * random.below(100) / 100.0));
      control.rst_n = 0;
      core_epoch++;
      model.core_reset();
    endtask

    // releases rst_n and returns the cycle count at the first edge after release
    task core_reset_release(output longint released);
      @(posedge control.clk);
      #(period_ns * (0.2 + 0.6 * random.below(100) / 100.0));
      control.rst_n = 1;
      @(posedge control.clk);
      released = control.cycle;
    endtask

    task ring_reset_assert();
      control.ring_rst_n = 0;
      foreach (ring_pending[index]) begin
        ring_pending[index].dropped = 1;
        ring_pending[index].done = 1;
      end
      ring_pending.delete();
      ring_frames.delete();
      ring_expected.delete();
    endtask

    // issuing commands

    function bit [31:0] address_of(bit [26:0] line, int beat = 0);
      return {line, beat[0], 4'd0};
    endfunction


    function int fresh_set();
      set_cursor = (set_cursor + 37) % 256;
      return set_cursor;
    endfunction

    function bit [26:0] fresh_line(int set);
      tag_cursor++;
      return make_line(19'(tag_cursor * 8191 + 19'h2a5a5), set[7:0]);
    endfunction

    function l2c_read make_read(bit [31:0] address, bit [3:0] id, bit [7:0] length = 8'd1, bit [2:0] size = 3'd4,
                                          bit [1:0] burst = BURST_INCR);
      l2c_read read;
      read = new;
      read.address = address;
      read.id = id;
      read.length = length;
      read.size = size;
      read.burst = burst;
      return read;
    endfunction

    function void issue_read(l2c_read read);
      read.supported = burst_supported(read.address, read.length, read.size, read.burst);
      ar_queue.push_back(read);
    endfunction

    task wait_read(l2c_read read, int limit = 20000);
      int waited;
      waited = 0;
      while (!read.done) begin
        @(posedge control.clk);
        waited++;
        if (waited > limit)
          bench_fail($sformatf("read %h ID %0d not answered within %0d cycles", read.address, read.id, limit));
      end
    endtask

    task read_line(input bit [26:0] line, input bit [3:0] id, output l2c_read read);
      read = make_read(address_of(line), id);
      issue_read(read);
      wait_read(read);
    endtask

    function l2c_write make_write(bit [31:0] address, bit [3:0] id, bit [7:0] length, bit [2:0] size,
                                            bit [1:0] burst);
      l2c_write write;
      write = new;
      write.address = address;
      write.id = id;
      write.length = length;
      write.size = size;
      write.burst = burst;
      return write;
    endfunction

    function l2c_write line_write(bit [26:0] line, bit [3:0] id);
      l2c_write write;
      write = make_write(address_of(line), id, 8'd1, 3'd4, BURST_INCR);
      write.data.push_back(random.beat());
      write.data.push_back(random.beat());
      write.strobe.push_back(16'hffff);
      write.strobe.push_back(16'hffff);
      return write;
    endfunction

    function l2c_write word_write(bit [31:0] address, bit [3:0] id, bit [15:0] strobe);
      l2c_write write;
      write = make_write(address, id, 8'd0, 3'd4, BURST_INCR);
      write.data.push_back(random.beat());
      write.strobe.push_back(strobe);
      return write;
    endfunction

    function void issue_write(l2c_write write);
      write.supported = burst_supported(write.address, write.length, write.size, write.burst);
      aw_queue.push_back(write);
      w_queue.push_back(write);
    endfunction

    task wait_write(l2c_write write, int limit = 20000);
      int waited;
      waited = 0;
      while (!write.done) begin
        @(posedge control.clk);
        waited++;
        if (waited > limit)
          bench_fail($sformatf("write %h ID %0d not answered within %0d cycles", write.address, write.id, limit));
      end
    endtask

    task write_and_wait(l2c_write write);
      issue_write(write);
      wait_write(write);
    endtask

    function l2c_stash make_stash(bit [26:0] line, bit lock);
      l2c_stash stash;
      stash = new;
      stash.line = line;
      stash.lock = lock;
      stash.data[0] = random.beat();
      stash.data[1] = random.beat();
      return stash;
    endfunction

    function l2c_stash issue_stash(bit [26:0] line, bit lock, int delay = 0);
      l2c_stash stash;
      stash = make_stash(line, lock);
      stash.delay = delay;
      stash_queue.push_back(stash);
      return stash;
    endfunction

    task wait_stash(l2c_stash stash, int limit = 20000);
      int waited;
      waited = 0;
      while (!stash.done) begin
        @(posedge control.clk);
        waited++;
        if (waited > limit)
          bench_fail($sformatf("stash of line %h not taken within %0d cycles", stash.line, limit));
      end
    endtask

    function bit core_idle();
      return ar_queue.size() == 0 && reads_outstanding == 0 && aw_queue.size() == 0 && w_queue.size() == 0 &&
             writes_in_order.size() == 0 && stash_queue.size() == 0 && stash_unsettled.size() == 0 &&
             store.fills_outstanding == 0 && store.writes_outstanding == 0;
    endfunction

    // every port quiet, every stash settled and the master port idle for a while
    task wait_idle(int limit = 50000);
      int waited;
      int quiet;
      waited = 0;
      quiet = 0;
      while (quiet < 40) begin
        @(posedge control.clk);
        waited++;
        quiet = core_idle() && !control.m_axi_busy ? quiet + 1 : 0;
        if (waited > limit)
          bench_fail($sformatf("not idle in %0d cycles: %0d reads, %0d writes, %0d stashes, %0d fills, %0d evictions",
                               limit, reads_outstanding + ar_queue.size(), writes_in_order.size() + aw_queue.size(),
                               stash_queue.size() + stash_unsettled.size(), store.fills_outstanding,
                               store.writes_outstanding));
      end
      if (revision == 0)
        model.settle_unlock_orders();
      else
        learn_unlock_orders();
      model.block_idle();
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge control.clk);
    endtask

    task expect_write_throughs(input string what);
      if (model.write_through_expected.size() != 0)
        bench_fail($sformatf("%s: write-through of line %h not seen on m_axi", what,
                             model.write_through_expected[0].line));
    endtask

    // start-up

    task power_on_reset();
      repeat (12) @(posedge control.clk);
      repeat (4) @(posedge control.ring_clk);
      #10;
      control.ring_rst_n = 1;
      @(posedge control.clk);
      #(period_ns * 0.4);
      control.rst_n = 1;
      wait_cycles(305);
    endtask

    // the revision field selects the rules that the model applies; +revision=N also demands that revision
    task read_info();
      bit [31:0] value;
      ring_read(REG_INFO, value);
      line_buffers = value[11:8];
      revision = value[15:12];
      if (value[7:0] != 8'h4c || revision > 1 || value[31:16] != 16'd0 || line_buffers < 4 || line_buffers > 7)
        bench_fail($sformatf("INFO reads %h, expected 0x4c, revision 0 or 1 and 4 to 7 line buffers", value));
      if (revision_expected >= 0 && revision != revision_expected)
        bench_fail($sformatf("INFO reads %h, revision %0d, expected revision %0d", value, revision,
                             revision_expected));
      info_expected = value;
      store.line_buffers = line_buffers;
      model.revision = revision;
      $display("INFO %h, %0d line buffers, rev %s", value, line_buffers, revision == 0 ? "A" : "B");
    endtask

    // rev B: a failed lock that waited in the block may have been decided after an unlock of another locked line of
    // its set, and then kept its lock. With the block idle, the log tells which: the entry that the failure takes
    // holds its line only if it failed.
    task learn_unlock_orders();
      l2c_unlock_order orders[$];
      foreach (model.unlock_orders[index])
        if (model.unlock_orders[index].done && model.unlock_orders[index].stashes.size() > 0)
          orders.push_back(model.unlock_orders[index]);
      foreach (orders[index]) begin
        foreach (orders[index].stashes[member]) begin
          l2c_stash stash;
          int entry;
          bit [31:0] value;
          stash = orders[index].stashes[member];
          if (model.is_locked(stash.line)) begin
            model.pass_unlock(stash);
            continue;
          end
          entry = model.failure_index(stash);
          if (entry < 0 || entry > 7)
            bench_fail($sformatf("failed lock of %h met the unlock of %h, and the log no longer holds it", stash.line,
                                 orders[index].line));
          ring_read(REG_OVERFLOW_LOG + 8'(entry), value);
          if (value[26:0] != stash.line)
            model.pass_unlock(stash);
        end
        model.close_unlock_order(orders[index]);
      end
      if (orders.size() > 0)
        check_overflow("failed locks ordered against an unlock");
    endtask

    // OVERFLOW[8], stash fell back: 0 in rev A, and in rev B set only by a write-through stash, which the lock limit
    // leaves none of; a write of 1 to it is answered and leaves the log and the bitmap as they are
    task check_stash_bit(input string what);
      bit [31:0] value;
      ring_read(REG_OVERFLOW, value);
      if (value[8] != 1'b0)
        bench_fail($sformatf("%s: OVERFLOW reads %h, with the stash fell back bit set", what, value));
      ring_write(REG_OVERFLOW, 32'h100);
      check_overflow({what, ", after a write of 1 to the stash bit"});
    endtask

    // background traffic



    task unsupported_shape(input int index, output bit [7:0] length, output bit [2:0] size, output bit [1:0] burst,
                                     output bit [4:0] offset);
      offset = 5'd0;
      case (index)
        0: begin length = 8'd2; size = 3'd4; burst = BURST_INCR; end
        1: begin length = 8'd3; size = 3'd2; burst = BURST_INCR; end
        2: begin length = 8'd7; size = 3'd4; burst = BURST_INCR; end
        3: begin length = 8'd0; size = 3'd5; burst = BURST_INCR; end
        4: begin length = 8'd0; size = 3'd7; burst = BURST_INCR; end
        5: begin length = 8'd0; size = 3'd2; burst = BURST_FIXED; end
        6: begin length = 8'd1; size = 3'd4; burst = BURST_FIXED; end
        7: begin length = 8'd0; size = 3'd4; burst = 2'd3; end
        8: begin length = 8'd1; size = 3'd4; burst = BURST_INCR; offset = 5'd16; end
        9: begin length = 8'd1; size = 3'd4; burst = BURST_INCR; offset = 5'd4; end
        10: begin length = 8'd1; size = 3'd3; burst = BURST_INCR; end
        11: begin length = 8'd1; size = 3'd4; burst = BURST_WRAP; offset = 5'd8; end
        12: begin length = 8'd0; size = 3'd4; burst = BURST_WRAP; end
        13: begin length = 8'd3; size = 3'd4; burst = BURST_WRAP; end
        default: begin length = 8'd15; size = 3'd0; burst = BURST_INCR; end
      endcase
    endtask

    function bit [3:0] random_id();
      return random.chance(50) ? 4'(random.below(2)) : 4'(random.below(16));
    endfunction

    task random_read(input bit [26:0] line, output l2c_read read);
      int shape;
      shape = random.below(100);
      if (shape < 40)
        read = make_read(address_of(line, 0), random_id());
      else if (shape < 60)
        read = make_read(address_of(line, random.below(2)), random_id(), 8'd1, 3'd4, BURST_WRAP);
      else if (shape < 96)
        read = make_read({line, 5'(random.below(32))}, random_id(), 8'd0, 3'(random.below(5)), BURST_INCR);
      else begin
        bit [7:0] length;
        bit [2:0] size;
        bit [1:0] burst;
        bit [4:0] offset;
        unsupported_shape(random.below(UNSUPPORTED_SHAPES), length, size, burst, offset);
        read = make_read({line, offset}, random_id(), length, size, burst);
      end
      read.delay = random.chance(60) ? 0 : random.below(4);
    endtask

    task random_write(input bit [26:0] line, output l2c_write write);
      int shape;
      shape = random.below(100);
      if (shape < 35)
        write = make_write(address_of(line, 0), random_id(), 8'd1, 3'd4, BURST_INCR);
      else if (shape < 50)
        write = make_write(address_of(line, random.below(2)), random_id(), 8'd1, 3'd4, BURST_WRAP);
      else if (shape < 96)
        write = make_write({line, 5'(random.below(32))}, random_id(), 8'd0, 3'(random.below(5)), BURST_INCR);
      else begin
        bit [7:0] length;
        bit [2:0] size;
        bit [1:0] burst;
        bit [4:0] offset;
        unsupported_shape(random.below(UNSUPPORTED_SHAPES), length, size, burst, offset);
        write = make_write({line, offset}, random_id(), length, size, burst);
      end
      for (int beat = 0; beat <= int'(write.length); beat++) begin
        bit [31:0] address;
        bit [15:0] lanes;
        address = beat_address(write.address, write.length, write.size, write.burst, beat);
        lanes = write.size <= 3'd4 ? beat_lanes(address, write.size) : 16'hffff;
        write.data.push_back(random.beat());
        write.strobe.push_back(random.chance(50) ? lanes : lanes & 16'(random.next()));
        write.w_delay.push_back(random.chance(70) ? 0 : random.below(3));
      end
      write.aw_delay = random.chance(60) ? 0 : random.below(4);
    endtask

    task core_traffic(input bit [26:0] pool[$], input int percent_stash, input int operations);
      traffic_threads++;
      core_traffic_left = operations;
      while (traffic_run && (operations == 0 || core_traffic_left > 0)) begin
        int choice;
        bit [26:0] line;
        while (core_pause)
          @(posedge control.clk);
        choice = random.below(100);
        line = pool[random.below(pool.size())];
        if (choice < percent_stash) begin
          if (!stash_pause && stash_queue.size() < 3)
            void'(issue_stash(line, random.chance(lock_percent), random.below(3)));
        end
        else if (choice < percent_stash + (100 - percent_stash) * 55 / 100) begin
          if (ar_queue.size() + reads_outstanding < 8) begin
            l2c_read read;
            random_read(line, read);
            issue_read(read);
          end
        end
        else if (aw_queue.size() + writes_in_order.size() < 6) begin
          l2c_write write;
          random_write(line, write);
          issue_write(write);
        end
        if (core_traffic_left > 0)
          core_traffic_left--;
        wait_cycles(random.below(3) + 1);
      end
      traffic_threads--;
    endtask

    task stop_traffic();
      traffic_run = 0;
      while (traffic_threads > 0)
        @(posedge control.clk);
    endtask

    function void make_pool(ref bit [26:0] pool[$], input int sets, input int lines_per_set);
      for (int set_index = 0; set_index < sets; set_index++) begin
        int set;
        set = fresh_set();
        for (int line = 0; line < lines_per_set; line++)
          pool.push_back(fresh_line(set));
      end
    endfunction

    // lock every way of a set with locking stashes
    task lock_set(input int set, input int ways, output bit [26:0] lines[$]);
      lines.delete();
      for (int way = 0; way < ways; way++) begin
        lines.push_back(fresh_line(set));
        void'(issue_stash(lines[way], 1'b1));
      end
      wait_idle();
    endtask

    task clear_overflow();
      ring_write(REG_OVERFLOW, 32'h3);
      model.clear_log();
      model.clear_map();
    endtask

    // sustained hit stream

    task test_workload();
      bit [26:0] lines[$];
      l2c_read stream[$];
      longint first;
      longint last;
      int latency;
      int fills_before;
      real per_line;
      watchdog_cycles = 60000;
      store.read_latency_min = 8;
      store.read_latency_max = 24;

      // preload: locked and unlocked stashes and read misses, at most two lines a set
      for (int index = 0; index < 384; index++) begin
        bit [26:0] line;
        line = make_line(19'h100 + 19'(index / 256), 8'(index % 256));
        lines.push_back(line);
        if (index % 3 == 0)
          void'(issue_stash(line, 1'b1));
        else if (index % 3 == 1)
          void'(issue_stash(line, 1'b0));
        else
          issue_read(make_read(address_of(line), 4'(index % 16)));
      end
      wait_idle();
      fills_before = store.fills_total;

      // every line is present now; reads from beat 0 and wrapping reads from beat 1, AR always valid, RREADY high
      @(negedge control.clk);
      for (int index = 0; index < 640; index++) begin
        l2c_read read;
        bit [26:0] line;
        line = lines[index % lines.size()];
        if (index % 2 == 0)
          read = make_read(address_of(line, 0), 4'(index % 16));
        else
          read = make_read(address_of(line, 1), 4'(index % 16), 8'd1, 3'd4, BURST_WRAP);
        stream.push_back(read);
        issue_read(read);
      end
      foreach (stream[index])
        wait_read(stream[index]);

      first = stream[0].first_beat;
      last = stream[0].last_beat;
      latency = 0;
      foreach (stream[index]) begin
        if (stream[index].first_beat < first)
          first = stream[index].first_beat;
        if (stream[index].last_beat > last)
          last = stream[index].last_beat;
        if (int'(stream[index].first_beat - stream[index].accepted) > latency)
          latency = int'(stream[index].first_beat - stream[index].accepted);
      end
      per_line = real'(last - first + 1) / real'(stream.size());
      if (store.fills_total != fills_before)
        bench_fail($sformatf("%0d reads of the hit stream went to memory", store.fills_total - fills_before));
      $display("FIGURE hit_cycles_per_line %0.3f", per_line);
      $display("FIGURE hit_latency_cycles %0d", latency);
      if (per_line > 2.0)
        bench_fail($sformatf("hit stream took %0.3f cycles a line, more than 2", per_line));
      if (latency > 6)
        bench_fail($sformatf("a hit took %0d cycles to its first beat, more than 6", latency));
    endtask

    // ordering cases of the review

    // R1: two locking stashes two cycles apart to a set with three locked ways. In rev A the first locks the fourth
    // way and the second fails and is written through. In rev B both fail: the first goes into the free way, unlocked,
    // and the second must see that and evict it from there.
    task r1_stash_pair(input int spacing, input bit dirty_fourth);
      int set;
      bit [26:0] locked[$];
      bit [26:0] first_line;
      bit [26:0] second_line;
      bit [26:0] fourth;
      l2c_stash first;
      l2c_stash second;
      l2c_read read;
      int fills_before;
      int writes_fourth;
      set = fresh_set();
      lock_set(set, 3, locked);
      if (dirty_fourth) begin
        fourth = fresh_line(set);
        write_and_wait(line_write(fourth, 4'd1));
        wait_idle();
        writes_fourth = store.writes(fourth);
      end
      clear_overflow();
      first_line = fresh_line(set);
      second_line = fresh_line(set);

      @(negedge control.clk);
      first = issue_stash(first_line, 1'b1);
      second = issue_stash(second_line, 1'b1, spacing - 2);
      wait_idle();
      $display("R1 stashes to set %0d accepted at %0d and %0d", set, first.accepted, second.accepted);
      if (revision == 0 && (first.write_through || !second.write_through || model.overflow_entries != 1))
        bench_fail("R1: the model expected the first stash to lock and the second to fail");
      if (revision != 0 && (first.write_through || second.write_through || model.overflow_entries != 2))
        bench_fail("R1: the model expected both stashes to fail without a write-through");
      expect_write_throughs("R1 second locking stash");
      if (store.writes(second_line) != 1 - revision)
        bench_fail($sformatf("R1: failed locking stash of %h written to memory %0d times, expected %0d", second_line,
                             store.writes(second_line), 1 - revision));
      if (store.writes(first_line) != revision)
        bench_fail($sformatf("R1: line %h of the first locking stash written to memory %0d times, expected %0d",
                             first_line, store.writes(first_line), revision));
      check_overflow("R1 after two locking stashes");
      if (dirty_fourth && store.writes(fourth) != writes_fourth + 1)
        bench_fail($sformatf("R1: dirty line %h in the only unlocked way was not evicted", fourth));

      // rev A: the first line is locked and hits; rev B: the second holds the free way and hits
      if (revision == 0) begin
        fills_before = store.fills(first_line);
        read_line(first_line, 4'd2, read);
        if (store.fills(first_line) != fills_before)
          bench_fail($sformatf("R1: line %h locked by the first stash missed", first_line));
        read_line(second_line, 4'd3, read);
      end
      else begin
        fills_before = store.fills(second_line);
        read_line(second_line, 4'd3, read);
        if (store.fills(second_line) != fills_before)
          bench_fail($sformatf("R1: line %h of the second failed lock missed in the free way", second_line));
        read_line(first_line, 4'd2, read);
      end
      foreach (locked[way]) begin
        fills_before = store.fills(locked[way]);
        read_line(locked[way], 4'd4, read);
        if (store.fills(locked[way]) != fills_before)
          bench_fail($sformatf("R1: locked line %h missed", locked[way]));
      end
    endtask

    // R1: a write hit followed by a miss to the same set, with the written line in the only unlocked way
    task r1_write_then_miss();
      int set;
      bit [26:0] locked[$];
      bit [26:0] line;
      l2c_read read;
      int evictions;
      set = fresh_set();
      lock_set(set, 3, locked);
      line = fresh_line(set);
      read_line(line, 4'd1, read);
      wait_idle();
      evictions = 0;
      for (int spacing = 0; spacing < 6; spacing++) begin
        l2c_write write;
        l2c_read miss;
        int writes_before;
        writes_before = store.writes(line);
        @(negedge control.clk);
        write = word_write(address_of(line, spacing % 2), 4'd1, spacing % 3 == 0 ? 16'hffff : 16'h0ff0);
        miss = make_read(address_of(fresh_line(set)), 4'd2);
        miss.delay = spacing;
        issue_write(write);
        issue_read(miss);
        wait_write(write);
        wait_read(miss);
        wait_idle();
        evictions += store.writes(line) - writes_before;
        read_line(line, 4'd3, read);
        wait_idle();
      end
      $display("R1 write hit then miss: %0d evictions of the written line in 6 rounds", evictions);
      if (evictions == 0)
        bench_fail("R1: the written line was never evicted by the following miss");
    endtask

    // R1 through the core ports, where requests can come a cycle apart: two misses, or a locking stash and a miss, to a
    // set with one unlocked way; both must end with their own data, and the stash's line locked
    task r1_core_pair(input int spacing, input bit with_stash);
      int set;
      bit [26:0] locked[$];
      bit [26:0] first_line;
      bit [26:0] second_line;
      l2c_write first;
      l2c_write second;
      l2c_stash stash;
      l2c_read read;
      set = fresh_set();
      lock_set(set, 3, locked);
      clear_overflow();
      first_line = fresh_line(set);
      second_line = fresh_line(set);
      @(negedge control.clk);
      if (with_stash)
        stash = issue_stash(first_line, 1'b1);
      else begin
        first = word_write(address_of(first_line, 0), 4'd1, 16'h0ff0);
        issue_write(first);
      end
      second = word_write(address_of(second_line, 1), 4'd2, 16'hf00f);
      second.aw_delay = spacing;
      issue_write(second);
      wait_write(second);
      wait_idle();
      read_line(first_line, 4'd3, read);
      read_line(second_line, 4'd4, read);
      foreach (locked[way])
        read_line(locked[way], 4'd5, read);
      if (with_stash) begin
        // rev A: the stash's line is locked, so the set is full; rev B: the stash failed; a further locking stash fails
        void'(issue_stash(fresh_line(set), 1'b1));
        wait_idle();
        check_overflow("R1 locking stash and write miss");
      end
    endtask

    // R2: two reads of one absent line with different IDs, then a write and reads of it
    task r2_two_readers(input int spacing);
      int set;
      bit [26:0] line;
      l2c_read first;
      l2c_read second;
      l2c_read read;
      l2c_write write;
      set = fresh_set();
      line = fresh_line(set);
      @(negedge control.clk);
      first = make_read(address_of(line, 0), 4'd4);
      second = make_read(address_of(line, 1), 4'd5, 8'd1, 3'd4, BURST_WRAP);
      second.delay = spacing;
      issue_read(first);
      issue_read(second);
      wait_read(first);
      wait_read(second);
      wait_idle();
      if (store.fills(line) != 1)
        bench_fail($sformatf("R2: two reads of absent line %h made %0d fills, expected one", line, store.fills(line)));
      write = word_write(address_of(line, 1), 4'd6, 16'h3cc3);
      issue_write(write);
      first = make_read(address_of(line, 0), 4'd7);
      second = make_read(address_of(line, 1), 4'd8, 8'd1, 3'd4, BURST_WRAP);
      wait_write(write);
      issue_read(first);
      issue_read(second);
      wait_read(first);
      wait_read(second);

      // three more lines fill the set, then the line is written and read again
      for (int way = 0; way < 3; way++)
        read_line(fresh_line(set), 4'(way), read);
      write_and_wait(word_write(address_of(line, 0), 4'd9, 16'hffff));
      read_line(line, 4'd10, read);
      read_line(line, 4'd11, read);
      wait_idle();
      if (store.fills(line) != 1)
        bench_fail($sformatf("R2: line %h was fetched %0d times", line, store.fills(line)));
    endtask

    // R3: back-to-back partial writes with complementary strobes to one 64-bit word
    task r3_partial_writes();
      int set;
      bit [26:0] line;
      l2c_read read;
      l2c_write writes[$];
      bit [15:0] pairs[$];
      set = fresh_set();

      // a present line, pairs of writes with complementary strobes in each half of each beat
      line = fresh_line(set);
      read_line(line, 4'd1, read);
      wait_idle();
      pairs = '{16'h000f, 16'h00f0, 16'h5500, 16'haa00};
      for (int beat = 0; beat < 2; beat++)
        for (int pair = 0; pair < 2; pair++) begin
          @(negedge control.clk);
          writes.delete();
          writes.push_back(word_write(address_of(line, beat), 4'(pair), pairs[pair * 2]));
          writes.push_back(word_write(address_of(line, beat), 4'(pair + 2), pairs[pair * 2 + 1]));
          foreach (writes[index])
            issue_write(writes[index]);
          foreach (writes[index])
            wait_write(writes[index]);
          read_line(line, 4'd5, read);
        end

      // four two-byte writes of one ID to one word
      @(negedge control.clk);
      writes.delete();
      for (int part = 0; part < 4; part++)
        writes.push_back(word_write(address_of(line, 1), 4'd3, 16'h0300 << (2 * part)));
      foreach (writes[index])
        issue_write(writes[index]);
      foreach (writes[index])
        wait_write(writes[index]);
      read_line(line, 4'd6, read);

      // narrow writes of four bytes each
      @(negedge control.clk);
      writes.delete();
      for (int part = 0; part < 2; part++) begin
        l2c_write write;
        write = make_write(address_of(line, 0) + 32'(part * 4), 4'(part), 8'd0, 3'd2, BURST_INCR);
        write.data.push_back(random.beat());
        write.strobe.push_back(16'h000f << (part * 4));
        writes.push_back(write);
      end
      foreach (writes[index])
        issue_write(writes[index]);
      foreach (writes[index])
        wait_write(writes[index]);
      read_line(line, 4'd7, read);

      // an absent line
      line = fresh_line(set);
      @(negedge control.clk);
      writes.delete();
      writes.push_back(word_write(address_of(line, 0), 4'd1, 16'h0f0f));
      writes.push_back(word_write(address_of(line, 0), 4'd2, 16'hf0f0));
      foreach (writes[index])
        issue_write(writes[index]);
      foreach (writes[index])
        wait_write(writes[index]);
      read_line(line, 4'd8, read);

      // a line that a read miss is filling
      line = fresh_line(set);
      @(negedge control.clk);
      read = make_read(address_of(line, 1), 4'd9);
      issue_read(read);
      writes.delete();
      writes.push_back(word_write(address_of(line, 1), 4'd1, 16'h00ff));
      writes.push_back(word_write(address_of(line, 1), 4'd2, 16'hff00));
      foreach (writes[index])
        issue_write(writes[index]);
      foreach (writes[index])
        wait_write(writes[index]);
      wait_read(read);
      read_line(line, 4'd10, read);
      wait_idle();
    endtask

    // R7: a same-ID read miss followed by hits, and a hit of another ID meanwhile
    task r7_same_id_miss();
      bit [26:0] present[$];
      bit [26:0] absent;
      l2c_read read;
      l2c_read miss;
      l2c_read behind[$];
      l2c_read other;
      for (int index = 0; index < 4; index++) begin
        present.push_back(fresh_line(fresh_set()));
        read_line(present[index], 4'(index), read);
      end
      absent = fresh_line(fresh_set());
      wait_idle();
      store.hold_line = absent;
      store.hold_enable = 1;
      @(negedge control.clk);
      miss = make_read(address_of(absent), 4'd5);
      issue_read(miss);
      for (int index = 0; index < 3; index++) begin
        behind.push_back(make_read(address_of(present[index], index % 2), 4'd5, 8'd1, 3'd4,
                                   index == 1 ? BURST_WRAP : BURST_INCR));
        issue_read(behind[index]);
      end
      other = make_read(address_of(present[3]), 4'd6);
      other.delay = 3;
      issue_read(other);
      wait_read(other);
      if (rready_percent >= 100 && other.first_beat - other.accepted > 6)
        bench_fail($sformatf("R7: hit of ID 6 behind a miss of ID 5 took %0d cycles to its first beat",
                             other.first_beat - other.accepted));
      wait_cycles(150);
      if (miss.done)
        bench_fail("R7: the miss completed while its fill was held");
      foreach (behind[index])
        if (behind[index].beats_seen != 0)
          bench_fail("R7: a read of ID 5 returned before the older miss of ID 5");
      store.hold_enable = 0;
      wait_read(miss);
      foreach (behind[index]) begin
        wait_read(behind[index]);
        if (behind[index].first_beat <= miss.last_beat)
          bench_fail("R7: reads of one ID returned out of order");
      end
      wait_idle();
    endtask

    task test_order();
      watchdog_cycles = 150000;
      r1_stash_pair(2, 1'b0);
      r1_stash_pair(2, 1'b1);
      r1_stash_pair(3, 1'b0);
      r1_stash_pair(4, 1'b1);
      r1_write_then_miss();
      for (int spacing = 0; spacing < 5; spacing++) begin
        r1_core_pair(spacing, 1'b0);
        r1_core_pair(spacing, 1'b1);
      end
      for (int spacing = 0; spacing < 4; spacing++)
        r2_two_readers(spacing);
      r3_partial_writes();
      r7_same_id_miss();
      rready_percent = 60;
      bready_percent = 60;
      r3_partial_writes();
      r7_same_id_miss();
      rready_percent = 100;
      bready_percent = 100;
    endtask

    // locks, the lock-overflow register and unlock order

    // R9: an unlock issued while a locking stash of the same line waits in the stash port
    task r9_unlock_behind_stash();
      int set;
      int full_set;
      bit [26:0] locked[$];
      bit [26:0] filler[$];
      bit [26:0] target;
      l2c_stash stash;
      l2c_stash blockers[$];
      bit [31:0] value;
      int writes_before;
      bit waiting;

      set = fresh_set();
      lock_set(set, model.lock_capacity(), locked);
      target = locked[locked.size() - 1];
      full_set = fresh_set();
      lock_set(full_set, 4, filler);
      clear_overflow();

      // Memory writes that wait long for their B hold every line buffer the port may take: write-throughs in rev A,
      // and in rev B evictions, since each stash takes the free way and evicts the dirty line of the one before.
      store.write_latency_min = 700;
      store.write_latency_max = 700;
      for (int index = 0; index < line_buffers - 1; index++)
        blockers.push_back(issue_stash(fresh_line(full_set), 1'b0));
      stash = issue_stash(target, 1'b1);
      while (stash.accepted < 0)
        @(posedge control.clk);
      ring_write(REG_UNLOCK, {5'd0, target});
      ring_read(REG_UNLOCK, value);
      waiting = value[0];
      $display("R9 stash of %h accepted at %0d, last beat %0d; unlock answered at %0d with the unlock %s",
               target, stash.accepted, stash.last_beat, control.cycle, waiting ? "waiting" : "done");
      store.write_latency_min = 4;
      store.write_latency_max = 20;
      wait_idle();
      wait_unlock_done("R9 unlock");
      model.unlock(target);

      // The unlock came after the stash, so the line is unlocked and a new locking stash is granted its lock. In rev A
      // it takes the unlocked line's way, the only one left, while in rev B the set's invalid way comes first.
      writes_before = store.writes(target);
      void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      check_overflow("R9 locking stash after the unlock");
      if (revision == 0 && store.writes(target) != writes_before + 1)
        bench_fail($sformatf("R9: line %h still held its way after an unlock that followed its stash", target));
      void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      check_overflow("R9 locking stash to the full set");
      expect_write_throughs("R9");
    endtask

    task unlock_writes(input bit [26:0] lines[$]);
      foreach (lines[index]) begin
        ring_write(REG_UNLOCK, {5'd0, lines[index]});
        unlock_writes_answered++;
      end
    endtask

    // Four unlocks of one set's lines, written while an older locking stash of the first line has its first beat taken
    // and its second held back. Each unlock is performed in turn once that stash is done, so the set ends with no
    // lock: as many locking stashes as the set can lock then take its ways and one more fails. In rev B the fourth
    // line's own lock failed, so its unlock finds it unlocked. The specification gives no depth for the unlock queue
    // and lets a full queue delay the answer, so the stash is let go after a while in any case.
    task unlock_queue_behind_stash(input bit [26:0] first);
      bit [26:0] lines[$];
      l2c_stash stash;
      bit [31:0] value;
      int set;
      int waited;
      set = set_of_line(first);
      lines.push_back(first);
      for (int way = 1; way < 4; way++)
        lines.push_back(first ^ make_line(19'(1 << way), 8'd0));
      foreach (lines[way])
        void'(issue_stash(lines[way], 1'b1));
      wait_idle();

      stash = issue_stash(first, 1'b1);
      stash.hold_second = 1;
      while (stash.accepted < 0)
        @(posedge control.clk);
      unlock_writes_answered = 0;
      fork
        unlock_writes(lines);
      join_none
      waited = 0;
      while (unlock_writes_answered < 4 && waited < 3000) begin
        @(posedge control.clk);
        waited++;
      end
      if (unlock_writes_answered == 4) begin
        ring_read(REG_UNLOCK, value);
        if (value[0] != 1'b1)
          bench_fail($sformatf("UNLOCK reads idle while the unlock of %h waits for an older stash of its line", first));
      end
      $display("four unlocks of set %0d answered within %0d cycles behind a stash of %h", set, waited, first);
      stash.hold_second = 0;
      while (unlock_writes_answered < 4)
        @(posedge control.clk);
      wait_idle();
      wait_unlock_done("four queued unlocks");
      foreach (lines[way])
        model.unlock(lines[way]);

      clear_overflow();
      for (int index = 0; index <= model.lock_capacity(); index++)
        void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      if (model.overflow_entries != 1)
        bench_fail("the model expected one lock failure after four queued unlocks");
      check_overflow("locking stashes after four queued unlocks");
    endtask

    // Two unlocks, each written after a locking stash of its own line, while both stashes wait for the fills of their
    // lines. Once the first fill returns, the first stash and the first unlock are done, but the second unlock still
    // waits for the second stash, and both lines end unlocked.
    task unlock_behind_waiting_stashes();
      int set;
      bit [26:0] locked[$];
      bit [26:0] lines[2];
      l2c_read reads[2];
      l2c_stash stashes[2];
      bit [31:0] value;
      set = fresh_set();
      lock_set(set, model.lock_capacity() - 2, locked);
      for (int index = 0; index < 2; index++) begin
        lines[index] = fresh_line(set);
        store.held_lines[lines[index]] = 1'b1;
        reads[index] = make_read(address_of(lines[index]), 4'(index + 1));
        issue_read(reads[index]);
      end
      while (store.fills(lines[0]) == 0 || store.fills(lines[1]) == 0)
        @(posedge control.clk);
      for (int index = 0; index < 2; index++) begin
        stashes[index] = issue_stash(lines[index], 1'b1);
        while (stashes[index].accepted < 0)
          @(posedge control.clk);
        ring_write(REG_UNLOCK, {5'd0, lines[index]});
      end
      store.held_lines.delete(lines[0]);
      wait_read(reads[0]);
      wait_cycles(60);
      ring_read(REG_UNLOCK, value);
      if (value[0] != 1'b1)
        bench_fail($sformatf("UNLOCK reads idle while the unlock of %h waits for an older stash of its line", lines[1]));
      store.held_lines.delete(lines[1]);
      wait_read(reads[1]);
      wait_idle();
      wait_unlock_done("unlocks behind waiting stashes");
      model.unlock(lines[0]);
      model.unlock(lines[1]);

      clear_overflow();
      for (int index = 0; index < 3; index++)
        void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      if (model.overflow_entries != 1)
        bench_fail("the model expected one lock failure after the unlocks behind waiting stashes");
      check_overflow("locking stashes after unlocks behind waiting stashes");
    endtask

    // An unlock of a locked line of a full set, written while a stash of another line of that set waits in the block
    // behind an older stash of a line whose fill is held. The unlock waits for neither, so it can be performed before
    // the waiting stash is decided. Either order is allowed, and the model learns which one the block took from the
    // write-through in rev A and from the overflow log in rev B, where a plain stash takes a way in either order.
    task unlock_passes_waiting_stash(input int set, input bit [26:0] unlocked, input bit lock);
      bit [26:0] filling;
      l2c_read read;
      l2c_stash stash;
      filling = fresh_line(fresh_set());
      store.held_lines[filling] = 1'b1;
      read = make_read(address_of(filling), 4'd1);
      issue_read(read);
      while (store.fills(filling) == 0)
        @(posedge control.clk);
      void'(issue_stash(filling, 1'b0));
      stash = issue_stash(fresh_line(set), lock);
      while (stash.accepted < 0)
        @(posedge control.clk);
      unlock_line(unlocked);
      model.unlock(unlocked);
      store.held_lines.delete(filling);
      wait_read(read);
      wait_idle();
      if (revision == 0 || lock) begin
        bit passed;
        passed = 0;
        foreach (model.unlock_passed[index])
          if (model.unlock_passed[index] == stash)
            passed = 1;
        $display("%s stash of line %h was decided %s the unlock of %h", stash_kind(lock), stash.line,
                 passed ? "after" : "before", unlocked);
      end
      check_unlock_passed();
      expect_write_throughs("stash that met an unlock");
      check_overflow("stash that met an unlock");
    endtask

    // the line of a failed rev B lock is in its target way: it did not go to memory, a read hits, and its lock is
    // clear, so the next miss to the set takes that way and evicts the line as dirty
    task failed_lock_in_way(input bit [26:0] line, input string what, output bit [26:0] miss);
      l2c_read read;
      int fills_before;
      if (store.writes(line) != 0)
        bench_fail($sformatf("%s: line %h of a failed lock went to memory", what, line));
      fills_before = store.fills(line);
      read_line(line, 4'd2, read);
      if (store.fills(line) != fills_before)
        bench_fail($sformatf("%s: line %h of a failed lock missed", what, line));
      miss = fresh_line(set_of_line(line));
      read_line(miss, 4'd3, read);
      wait_idle();
      if (store.writes(line) != 1)
        bench_fail($sformatf("%s: line %h of a failed lock was not evicted by the next miss to its set", what, line));
    endtask

    // Rev B's lock limit, on a set with three locked ways. A locking stash that misses, or that hits the free way,
    // fails and is logged once, and its line goes to that way, unlocked. A locking stash that hits a locked way never
    // fails. An unlock lets a lock be granted again.
    task lock_limit();
      int set;
      bit [26:0] locked[$];
      bit [26:0] line;
      bit [26:0] dirty;
      bit [26:0] miss;
      bit [26:0] next_miss;
      l2c_read read;
      int fills_before;
      int writes_before;
      set = fresh_set();
      lock_set(set, 3, locked);
      clear_overflow();

      // a miss, with a dirty line in the free way
      dirty = fresh_line(set);
      write_and_wait(line_write(dirty, 4'd1));
      wait_idle();
      line = fresh_line(set);
      void'(issue_stash(line, 1'b1));
      wait_idle();
      if (model.overflow_entries != 1)
        bench_fail("lock limit: the model expected a failed lock");
      check_overflow("lock limit, locking stash that misses");
      if (store.writes(dirty) != 1)
        bench_fail($sformatf("lock limit: dirty line %h in the free way was not evicted by a failed lock", dirty));
      failed_lock_in_way(line, "lock limit, miss", miss);

      // a hit of the free way, which now holds a clean line
      void'(issue_stash(miss, 1'b1));
      wait_idle();
      if (model.overflow_entries != 2)
        bench_fail("lock limit: the model expected a failed lock on a hit");
      check_overflow("lock limit, locking stash that hits the free way");
      failed_lock_in_way(miss, "lock limit, hit of the free way", next_miss);

      // a hit of a locked way, with and without the hint: no failure, the line stays and stays locked
      foreach (locked[way]) begin
        writes_before = store.writes(locked[way]);
        void'(issue_stash(locked[way], way != 1));
        wait_idle();
        if (store.writes(locked[way]) != writes_before)
          bench_fail($sformatf("lock limit: stash of locked line %h went to memory", locked[way]));
      end
      check_overflow("lock limit, stashes that hit locked ways");
      for (int round = 0; round < 3; round++)
        read_line(fresh_line(set), 4'(round), read);
      foreach (locked[way]) begin
        fills_before = store.fills(locked[way]);
        read_line(locked[way], 4'd4, read);
        if (store.fills(locked[way]) != fills_before)
          bench_fail($sformatf("lock limit: locked line %h missed after misses to its set", locked[way]));
      end
      void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      if (model.overflow_entries != 3)
        bench_fail("lock limit: the model expected a failed lock after the stashes to locked lines");
      check_overflow("lock limit, the three locks kept");

      // an unlock: the next lock is granted and kept through misses, and the one after fails again
      unlock_line(locked[2]);
      model.unlock(locked[2]);
      line = fresh_line(set);
      void'(issue_stash(line, 1'b1));
      wait_idle();
      check_overflow("lock limit, locking stash after an unlock");
      if (model.overflow_entries != 3)
        bench_fail("lock limit: the model expected the lock after the unlock to be granted");
      for (int round = 0; round < 3; round++)
        read_line(fresh_line(set), 4'(round), read);
      fills_before = store.fills(line);
      read_line(line, 4'd5, read);
      if (store.fills(line) != fills_before)
        bench_fail($sformatf("lock limit: line %h locked after an unlock missed", line));
      void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      check_overflow("lock limit, set at the limit again");

      // the unlocked line locked again in place of another
      unlock_line(line);
      model.unlock(line);
      void'(issue_stash(locked[2], 1'b1));
      wait_idle();
      void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      if (model.overflow_entries != 5)
        bench_fail("lock limit: the model expected the line to be locked again and the next lock to fail");
      check_overflow("lock limit, line locked again");
      check_stash_bit("lock limit");
      $display("lock limit in set %0d: %0d failed locks logged", set, model.overflow_entries);
      expect_write_throughs("lock limit");
    endtask

    task test_lock();
      int set;
      int other_set;
      int capacity;
      bit [26:0] locked[$];
      bit [26:0] other_locked[$];
      bit [26:0] line;
      bit [26:0] line_b;
      l2c_stash stash;
      l2c_read read;
      l2c_write write;
      int fills_before;
      int writes_before;
      watchdog_cycles = 200000;
      capacity = model.lock_capacity();

      // A set locked up to the limit, four ways in rev A and three in rev B: a further locking stash fails and is
      // logged. Rev A writes it through, and rev B puts its line into the free way, unlocked.
      set = fresh_set();
      lock_set(set, capacity, locked);
      check_overflow("locks up to the limit in one set");
      line = fresh_line(set);
      stash = issue_stash(line, 1'b1);
      wait_idle();
      if (model.overflow_entries != 1 || stash.write_through != (revision == 0))
        bench_fail("the model expected a lock failure");
      expect_write_throughs("lock failure");
      check_overflow("lock failure");
      foreach (locked[way]) begin
        fills_before = store.fills(locked[way]);
        read_line(locked[way], 4'(way), read);
        if (store.fills(locked[way]) != fills_before)
          bench_fail($sformatf("locked line %h missed", locked[way]));
      end
      fills_before = store.fills(line);
      read_line(line, 4'd5, read);
      if (revision != 0 && (store.writes(line) != 0 || store.fills(line) != fills_before))
        bench_fail($sformatf("line %h of a failed lock was not kept in the free way", line));

      // R4: a locking stash to a line that is locked in a set at the limit hits
      fills_before = store.fills(locked[0]);
      writes_before = store.writes(locked[0]);
      stash = issue_stash(locked[0], 1'b1);
      wait_idle();
      if (store.writes(locked[0]) != writes_before)
        bench_fail($sformatf("R4: locking stash to locked line %h was written through", locked[0]));
      check_overflow("R4 locking stash to a locked line");
      read_line(locked[0], 4'd6, read);
      if (store.fills(locked[0]) != fills_before)
        bench_fail($sformatf("R4: line %h missed after its second locking stash", locked[0]));

      // a stash without the hint to a locked line keeps it locked
      void'(issue_stash(locked[1], 1'b0));
      wait_idle();
      void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      check_overflow("locking stash after a plain stash to a locked line");
      read_line(locked[1], 4'd7, read);

      // a plain stash to a set at the limit: written through without a log entry in rev A, into the free way in rev B
      line = fresh_line(set);
      void'(issue_stash(line, 1'b0));
      wait_idle();
      expect_write_throughs("plain stash to a set at the lock limit");
      check_overflow("plain stash to a set at the lock limit");
      fills_before = store.fills(line);
      read_line(line, 4'd8, read);
      if (revision != 0 && (store.writes(line) != 0 || store.fills(line) != fills_before))
        bench_fail($sformatf("plain stash of %h to a set at the lock limit did not take the free way", line));

      // core misses to the set: served without allocating a way in rev A, where every way is locked, and allocated in
      // the free way in rev B
      line = fresh_line(set);
      read_line(line, 4'd1, read);
      read_line(line, 4'd2, read);
      if (store.fills(line) != 2 - revision)
        bench_fail($sformatf("reads of line %h in a set at the lock limit fetched it %0d times, expected %0d", line,
                             store.fills(line), 2 - revision));
      line = fresh_line(set);
      write = word_write(address_of(line, 1), 4'd3, 16'h0ff0);
      write_and_wait(write);
      wait_idle();
      if (store.writes(line) != 1 - revision)
        bench_fail($sformatf("write miss of %h in a set at the lock limit reached memory %0d times, expected %0d",
                             line, store.writes(line), 1 - revision));
      fills_before = store.fills(line);
      read_line(line, 4'd4, read);
      if (store.fills(line) != fills_before + 1 - revision)
        bench_fail($sformatf("written line %h of a set at the lock limit fetched %0d times by a read, expected %0d",
                             line, store.fills(line) - fills_before, 1 - revision));
      line = fresh_line(set);
      write_and_wait(line_write(line, 4'd5));
      wait_idle();
      if (store.writes(line) != 1 - revision)
        bench_fail($sformatf("full-line write of %h in a set at the lock limit written back %0d times, expected %0d",
                             line, store.writes(line), 1 - revision));
      read_line(line, 4'd6, read);

      // eight log entries, then overrun; the bitmap keeps every set
      clear_overflow();
      check_overflow("cleared");
      other_set = fresh_set();
      lock_set(other_set, capacity, other_locked);
      for (int failure = 0; failure < 11; failure++)
        void'(issue_stash(fresh_line(failure % 2 == 0 ? set : other_set), 1'b1));
      wait_idle();
      expect_write_throughs("eleven lock failures");
      if (!model.overflow_overrun)
        bench_fail("the model expected an overrun");
      check_overflow("eleven lock failures");
      ring_write(REG_OVERFLOW, 32'h1);
      model.clear_log();
      check_overflow("log cleared");
      void'(issue_stash(fresh_line(other_set), 1'b1));
      wait_idle();
      check_overflow("one failure after the log was cleared");
      ring_write(REG_OVERFLOW, 32'h2);
      model.clear_map();
      check_overflow("bitmap cleared");
      ring_write(REG_OVERFLOW, 32'h100);
      check_overflow("stash bit cleared");

      // An unlock frees a way for the next locking stash, which is granted its lock. In rev A it takes the unlocked
      // line's way, the only one left, and evicts that line.
      unlock_line(locked[0]);
      model.unlock(locked[0]);
      writes_before = store.writes(locked[0]);
      void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      check_overflow("locking stash after an unlock");
      if (revision == 0 && store.writes(locked[0]) != writes_before + 1)
        bench_fail($sformatf("unlocked dirty line %h was not evicted for the next locking stash", locked[0]));

      // a locking stash accepted after the unlock's answer leaves the line locked
      ring_write(REG_UNLOCK, {5'd0, locked[1]});
      model.unlock(locked[1]);
      void'(issue_stash(locked[1], 1'b1));
      wait_idle();
      wait_unlock_done("unlock then stash");
      void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      check_overflow("stash after unlock stays locked");
      if (model.overflow_entries != 2)
        bench_fail("the model expected a lock failure after the stash that followed the unlock");

      // an unlock of a line that is absent, or present and unlocked, changes nothing
      unlock_line(fresh_line(set));
      line_b = fresh_line(fresh_set());
      read_line(line_b, 4'd2, read);
      unlock_line(line_b);
      void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      check_overflow("unlock of an absent line");

      r9_unlock_behind_stash();
      unlock_queue_behind_stash(make_line(19'h7ffff, 8'hff));
      unlock_queue_behind_stash(make_line(19'h00000, 8'h00));
      unlock_behind_waiting_stashes();

      // stashes of a set at the limit that an unlock of another of its lines may pass, one plain and one locking
      set = fresh_set();
      lock_set(set, capacity, locked);
      clear_overflow();
      unlock_passes_waiting_stash(set, locked[0], 1'b0);
      void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      unlock_passes_waiting_stash(set, locked[1], 1'b1);
      void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      expect_write_throughs("locking stash after stashes that met unlocks");
      check_overflow("locking stash after stashes that met unlocks");

      if (revision != 0)
        lock_limit();
    endtask

    // line buffers

    // requests that meet an eviction of their own line, with the eviction's answer at every latency and more stashes
    // queued behind, so that a freed buffer is taken again at once; each request waits for the eviction and completes
    task meet_eviction_sweep();
      int set;
      bit [26:0] locked[$];
      bit [26:0] line;
      l2c_read read;
      set = fresh_set();
      lock_set(set, 3, locked);
      for (int latency = 2; latency < 42; latency++)
        for (int kind = 0; kind < 6; kind++) begin
          l2c_read miss;
          line = fresh_line(set);
          write_and_wait(line_write(line, 4'd1));
          wait_idle();
          store.write_latency_min = latency;
          store.write_latency_max = latency;
          @(negedge control.clk);
          miss = make_read(address_of(fresh_line(set)), 4'd2);
          issue_read(miss);
          if (kind < 4) begin
            void'(issue_stash(line, 1'b0, kind));
            for (int behind = 0; behind < 4; behind++)
              void'(issue_stash(fresh_line(fresh_set()), 1'b0));
          end
          else if (kind == 4) begin
            read = make_read(address_of(line, latency % 2), 4'd3);
            read.delay = latency % 7;
            issue_read(read);
          end
          else begin
            l2c_write write;
            write = word_write(address_of(line, 1), 4'd4, 16'h0ff0);
            write.aw_delay = latency % 7;
            issue_write(write);
          end
          wait_idle();
          store.forget_settings();
          read_line(line, 4'd5, read);
        end
    endtask

    // A miss into the only unlocked way of a set, taken while seven older reads are outstanding and with its fill held;
    // a stash to the set, which finds no way to take; and a read of the stash's line, which waits for the stash. Once
    // the fill returns, the miss, the stash and the read all complete.
    task miss_stash_read_meet();
      int set;
      bit [26:0] locked[$];
      bit [26:0] present[$];
      bit [26:0] blocker;
      bit [26:0] absent;
      l2c_read read;
      l2c_read older[$];
      l2c_read miss;
      l2c_read waiting;
      l2c_stash stash;
      set = fresh_set();
      lock_set(set, 3, locked);
      for (int index = 0; index < 6; index++) begin
        present.push_back(fresh_line(fresh_set()));
        read_line(present[index], 4'd3, read);
      end
      blocker = fresh_line(fresh_set());
      absent = fresh_line(set);
      wait_idle();

      store.held_lines[blocker] = 1'b1;
      store.held_lines[absent] = 1'b1;
      older.push_back(make_read(address_of(blocker), 4'd3));
      foreach (present[index])
        older.push_back(make_read(address_of(present[index], index % 2), 4'd3, 8'd1, 3'd4, BURST_WRAP));
      foreach (older[index])
        issue_read(older[index]);
      while (older[6].accepted < 0)
        @(posedge control.clk);
      miss = make_read(address_of(absent), 4'd1);
      issue_read(miss);
      while (store.fills(absent) == 0)
        @(posedge control.clk);
      stash = issue_stash(fresh_line(set), 1'b0);
      while (stash.accepted < 0)
        @(posedge control.clk);
      wait_cycles(30);
      store.held_lines.delete(blocker);
      foreach (older[index])
        wait_read(older[index]);
      wait_cycles(30);
      waiting = make_read(address_of(stash.line, 1), 4'd2, 8'd1, 3'd4, BURST_WRAP);
      issue_read(waiting);
      while (waiting.accepted < 0)
        @(posedge control.clk);
      wait_cycles(30);
      if (miss.done)
        bench_fail("a miss completed while its fill was held");
      store.held_lines.delete(absent);
      wait_read(miss);
      wait_read(waiting);
      wait_idle();
      read_line(stash.line, 4'd4, read);
      read_line(absent, 4'd5, read);
    endtask

    // A stash taken while read misses to fresh lines arrive in every second slot and fast memory returns their fills,
    // so that an array write is ready in most of the other slots. The stash still gets its turn: a read accepted 64
    // cycles after its last beat returns the stashed line.
    task stash_among_fills();
      bit [26:0] target;
      l2c_read stream[$];
      l2c_read read;
      l2c_stash stash;
      longint due;
      store.read_latency_min = 1;
      store.read_latency_max = 3;
      target = fresh_line(fresh_set());
      @(negedge control.clk);
      for (int index = 0; index < 8; index++) begin
        stream.push_back(make_read(address_of(fresh_line(fresh_set())), 4'(index + 1)));
        issue_read(stream[index]);
      end
      while (stream[4].accepted < 0)
        @(posedge control.clk);
      stash = issue_stash(target, 1'b0);
      while (stash.last_beat < 0 || control.cycle < stash.last_beat + STASH_SETTLE_CYCLES - 6) begin
        @(posedge control.clk);
        if (ar_queue.size() == 0) begin
          stream.push_back(make_read(address_of(fresh_line(fresh_set())), 4'(stream.size() % 15 + 1)));
          issue_read(stream[stream.size() - 1]);
        end
      end
      due = stash.last_beat + STASH_SETTLE_CYCLES;
      while (control.cycle < due)
        @(posedge control.clk);
      read = make_read(address_of(target), 4'd0);
      issue_read(read);
      wait_read(read);
      foreach (stream[index])
        wait_read(stream[index]);
      $display("stash among fills: %0d misses, read of the stash's line accepted %0d cycles after its last beat",
               stream.size(), read.accepted - stash.last_beat);
      if (read.accepted < due)
        bench_fail("the read of the stash's line was accepted before the stash had settled");
      if (read.data.size() != 2 || read.data[0] != stash.data[0] || read.data[1] != stash.data[1])
        bench_fail($sformatf("a read accepted %0d cycles after a stash's last beat did not return the stashed line",
                             read.accepted - stash.last_beat));
      wait_idle();
      store.forget_settings();
    endtask

    task test_buffers();
      bit [26:0] dirty_sets[$];
      bit [26:0] lines[$];
      bit [26:0] locked[$];
      l2c_read reads[$];
      l2c_read read;
      l2c_read held;
      l2c_read waiting;
      l2c_stash stash;
      int sets[$];
      int set;
      int evictions;
      bit [26:0] absent;
      watchdog_cycles = 150000;

      // every buffer busy with clean victims: exactly LINE_BUFFERS - 1 fills outstanding
      store.read_latency_min = 300;
      store.read_latency_max = 300;
      store.fills_outstanding_max = 0;
      @(negedge control.clk);
      for (int index = 0; index < 2 * line_buffers; index++) begin
        reads.push_back(make_read(address_of(fresh_line(fresh_set())), 4'(index)));
        issue_read(reads[index]);
      end
      foreach (reads[index])
        wait_read(reads[index]);
      wait_idle();
      $display("R8 clean victims: %0d fills outstanding at most", store.fills_outstanding_max);
      if (store.fills_outstanding_max != line_buffers - 1)
        bench_fail($sformatf("R8: with every buffer busy and clean victims %0d fills were outstanding, expected %0d",
                             store.fills_outstanding_max, line_buffers - 1));

      // dirty victims: misses and stashes to sets of four dirty lines, with slow memory
      store.read_latency_min = 4;
      store.read_latency_max = 20;
      for (int index = 0; index < 6; index++) begin
        sets.push_back(fresh_set());
        for (int way = 0; way < 4; way++) begin
          lines.push_back(fresh_line(sets[index]));
          issue_write(line_write(lines[lines.size() - 1], 4'(way)));
        end
      end
      wait_idle();
      evictions = store.writes_total;
      store.read_latency_min = 120;
      store.read_latency_max = 200;
      store.write_latency_min = 120;
      store.write_latency_max = 200;
      store.ready_after_valid = 1;
      reads.delete();
      @(negedge control.clk);
      for (int index = 0; index < 6; index++)
        for (int extra = 0; extra < 2; extra++) begin
          bit [26:0] line;
          line = fresh_line(sets[index]);
          lines.push_back(line);
          if (index < 2) begin
            reads.push_back(make_read(address_of(line, extra), 4'(index * 2 + extra)));
            issue_read(reads[reads.size() - 1]);
          end
          else if (index < 4)
            issue_write(word_write(address_of(line, extra), 4'(index * 2 + extra), 16'h00ff));
          else
            void'(issue_stash(line, 1'b0));
        end
      wait_idle(100000);
      evictions = store.writes_total - evictions;
      $display("R8 dirty victims: %0d evictions, %0d fills outstanding at most", evictions,
               store.fills_outstanding_max);
      if (evictions < 6)
        bench_fail($sformatf("R8: twelve misses into six sets of dirty lines evicted only %0d lines", evictions));
      store.forget_settings();
      foreach (lines[index])
        read_line(lines[index], 4'(index), read);

      // A way whose fill is outstanding is not chosen as a victim, and a request waits for it. The locking stash logs
      // nothing while it waits. Once the way is free it locks in rev A, and in rev B it fails, logged once.
      set = fresh_set();
      lock_set(set, 3, locked);
      clear_overflow();
      absent = fresh_line(set);
      store.hold_line = absent;
      store.hold_enable = 1;
      held = make_read(address_of(absent), 4'd1);
      issue_read(held);
      while (store.fills(absent) == 0)
        @(posedge control.clk);
      waiting = make_read(address_of(fresh_line(set)), 4'd2);
      issue_read(waiting);
      stash = issue_stash(fresh_line(set), 1'b1);
      wait_cycles(300);
      if (held.done || waiting.beats_seen != 0)
        bench_fail("a read to a set whose only unlocked way waits for a fill completed before that fill");
      expect_register(REG_OVERFLOW, 32'd0, "locking stash waiting for a way in flight");
      store.hold_enable = 0;
      wait_read(held);
      wait_read(waiting);
      wait_idle();
      if (stash.write_through || model.overflow_entries != revision)
        bench_fail($sformatf("the model expected the waiting locking stash to %s", revision == 0 ? "lock" : "fail"));
      check_overflow("locking stash that waited for a fill");
      read_line(absent, 4'd3, read);
      read_line(stash.line, 4'd4, read);
      foreach (locked[way])
        read_line(locked[way], 4'd5, read);

      miss_stash_read_meet();
      meet_eviction_sweep();
      stash_among_fills();
    endtask

    // resets of each domain alone

    // waits for a ring frame to be sampled, then until offset ns after that edge
    task after_sampled(input l2c_ring_access access, input real offset);
      real target;
      while (access.sent < 0)
        @(posedge control.ring_clk);
      target = access.sent_time + 50.0 + offset;
      if (target > $realtime)
        #(target - $realtime);
    endtask

    // a ring reset alone in the middle of a write of ECC_INJECT, then a read of it in the first ring cycle after the
    // reset, or three cycles later
    task ring_reset_during_access(input real offset, input bit [31:0] value, inout bit [31:0] previous,
                                  input bit first_cycle);
      l2c_ring_access access;
      l2c_ring_access probe;
      while (ring_busy)
        @(posedge control.ring_clk);
      ring_busy = 1;
      access = ring_send(1'b1, REG_ECC_INJECT, value);
      after_sampled(access, offset);
      ring_reset_assert();
      repeat (2 + random.below(2))
        @(posedge control.ring_clk);
      #5;
      @(posedge control.ring_clk);
      #10;
      control.ring_rst_n = 1;
      // the node leaves reset two edges after its pin, so the first frame it takes is sampled at the third
      repeat (first_cycle ? 2 : 4)
        @(posedge control.ring_clk);
      probe = ring_send(1'b0, REG_ECC_INJECT, 32'd0);
      ring_wait(probe);
      ring_busy = 0;
      if (probe.status != STATUS_OK)
        bench_fail($sformatf("ring read %0d cycles after a ring reset answered with status %0d", first_cycle ? 3 : 5,
                             probe.status));
      if (probe.data != previous && probe.data != value)
        bench_fail($sformatf("ECC_INJECT reads %h after a ring reset during its write of %h; before it held %h",
                             probe.data,
                             value, previous));
      previous = probe.data;
    endtask

    // a core reset alone in the middle of a read of INFO, then accesses presented in reset and taken in the first cycle
    task core_reset_during_access(input real offset, input bit [26:0] pool[$]);
      l2c_ring_access access;
      l2c_ring_access probe;
      l2c_read first_read;
      l2c_write first_write;
      l2c_stash first_stash;
      longint released;
      bit [26:0] read_line_address;
      while (ring_busy)
        @(posedge control.ring_clk);
      ring_busy = 1;
      access = ring_send(1'b0, REG_INFO, 32'd0);
      after_sampled(access, offset);
      core_reset_assert();
      wait_cycles(3 + random.below(12));

      // presented while the block is in reset, so they are taken in the first cycle after it
      read_line_address = pool[random.below(pool.size())];
      first_read = make_read(address_of(read_line_address), 4'd9);
      issue_read(first_read);
      first_write = line_write(pool[random.below(pool.size())], 4'd10);
      issue_write(first_write);
      first_stash = issue_stash(pool[random.below(pool.size())], 1'b0);
      core_reset_release(released);

      ring_wait(access, 300);
      if (!(access.status == STATUS_CORE_RESET || (access.status == STATUS_OK && access.data == info_expected)))
        bench_fail($sformatf("read of INFO during a core reset answered status %0d data %h", access.status,
                             access.data));

      // an access while the tag sweep runs is answered CORE_RESET at once and not performed
      if (control.cycle - released < 150) begin
        access = ring_send(1'b1, REG_ECC_INJECT, inject_value(1'b0, 1'b0, 7, 9, 1'b0));
        ring_wait(access, 20);
        if (access.status != STATUS_CORE_RESET)
          bench_fail($sformatf("ring write during the tag sweep answered status %0d, expected CORE_RESET",
                               access.status));
      end
      ring_busy = 0;

      wait_read(first_read);
      wait_write(first_write);
      wait_stash(first_stash);
      if (first_read.accepted - released > 300 || first_write.aw_at - released > 300 ||
          first_stash.accepted - released > 300)
        bench_fail($sformatf("accesses held through core reset taken %0d, %0d and %0d cycles after it, not at once",
                             first_read.accepted - released, first_write.aw_at - released,
                                 first_stash.accepted - released));
      $display("core reset at offset %0.0f ns: INFO status %0d, first accesses taken %0d cycles after release", offset,
               access.status, first_read.accepted - released);
      expect_register(REG_ECC_INJECT, 32'd0, "ECC_INJECT after a core reset");
      expect_register(REG_OVERFLOW, 32'd0, "OVERFLOW after a core reset");
      expect_register(REG_ECC_COUNT, 32'd0, "ECC_COUNT after a core reset");
    endtask

    // a core reset in the middle of traffic on every core-side port
    task core_reset_in_traffic(input bit [26:0] pool[$]);
      longint released;
      l2c_read read;
      traffic_run = 1;
      fork
        core_traffic(pool, 20, 0);
      join_none
      wait_cycles(300 + random.below(600));
      core_reset_assert();
      wait_cycles(5 + random.below(20));
      core_reset_release(released);
      wait_cycles(800);
      stop_traffic();
      wait_idle();
      foreach (pool[index])
        read_line(pool[index], 4'(index), read);
    endtask

    // a ring reset in the middle of passing frames and requests; the core side goes on
    task ring_reset_in_traffic(input bit [26:0] pool[$]);
      l2c_ring_access access;
      traffic_run = 1;
      fork
        core_traffic(pool, 0, 0);
      join_none
      for (int round = 0; round < 4; round++) begin
        while (ring_busy)
          @(posedge control.ring_clk);
        ring_busy = 1;
        for (int frame = 0; frame < 6; frame++)
          ring_pass(ring_frame(1'b0, random.chance(50), 2'd0, 4'(frame % 2 == 0 ? 0 : 2 + random.below(14)),
                               8'(random.below(256)), 32'(random.next())));
        access = ring_send(1'b0, REG_INFO, 32'd0);
        for (int frame = 0; frame < 4; frame++)
          ring_pass(ring_frame(1'b1, 1'b0, 2'd0, 4'd1, 8'(random.below(256)), 32'(random.next())));
        repeat (3 + random.below(8))
          @(posedge control.ring_clk);
        #(random.below(45) + 1);
        ring_reset_assert();
        repeat (3)
          @(posedge control.ring_clk);
        #7;
        control.ring_rst_n = 1;
        repeat (2)
          @(posedge control.ring_clk);
        ring_busy = 0;
        expect_register(REG_INFO, info_expected, "INFO after a ring reset in traffic");
      end
      stop_traffic();
      wait_idle();
    endtask

    // the same core reset through the synchronizer and with test_mode high, where the pin reaches the logic
    // directly; the tag sweep, and with it the first ready, then ends exactly the synchronizer's two cycles earlier
    task reset_bypass();
      longint released;
      longint delay[2];
      wait_idle();
      for (int mode = 0; mode < 2; mode++) begin
        @(posedge control.clk);
        #(period_ns * 0.1);
        control.test_mode = 1'(mode);
        core_reset_assert();
        wait_cycles(3 + random.below(5));
        core_reset_release(released);
        while (control.first_ready < 0) begin
          @(posedge control.clk);
          if (control.cycle - released > 400)
            bench_fail($sformatf("no ready within 400 cycles of a core reset with test_mode %0d", mode));
        end
        delay[mode] = control.first_ready - released;
        @(posedge control.clk);
        #(period_ns * 0.1);
        control.test_mode = 1'b0;
      end
      $display("first ready %0d cycles after core reset, %0d with test_mode high", delay[0], delay[1]);
      if (delay[0] > 300)
        bench_fail($sformatf("first ready %0d cycles after core reset, more than 300", delay[0]));
      if (delay[1] != delay[0] - 2)
        bench_fail($sformatf("with test_mode high the first ready came %0d cycles after core reset, expected %0d",
                             delay[1], delay[0] - 2));
    endtask

    task test_reset();
      bit [26:0] pool[$];
      real offsets[$];
      l2c_ring_access access;
      longint released;
      watchdog_cycles = 200000;
      lock_percent = 10;
      make_pool(pool, 3, 6);
      store.read_latency_min = 6;
      store.read_latency_max = 40;

      // core reset alone in the middle of a ring access
      offsets = '{2.0, 12.0, 25.0, 45.0, 70.0, 110.0, 170.0, 260.0};
      foreach (offsets[index])
        core_reset_during_access(offsets[index], pool);

      // a ring access while rst_n is low is answered CORE_RESET at once
      core_reset_assert();
      wait_cycles(4);
      ring_request(1'b0, REG_INFO, 32'd0, access, 12);
      if (access.status != STATUS_CORE_RESET)
        bench_fail($sformatf("ring read with rst_n low answered status %0d", access.status));
      ring_request(1'b1, REG_ECC_INJECT, inject_value(1'b0, 1'b0, 5, 6, 1'b0), access, 12);
      if (access.status != STATUS_CORE_RESET)
        bench_fail($sformatf("ring write with rst_n low answered status %0d", access.status));
      core_reset_release(released);
      wait_cycles(305);
      expect_register(REG_ECC_INJECT, 32'd0, "ECC_INJECT written during core reset");

      // core reset alone in mid-traffic
      for (int round = 0; round < 3; round++)
        core_reset_in_traffic(pool);

      reset_bypass();
    endtask

    // a request sampled at the first ring edge after a ring reset: the synchronizer still holds the node in reset
    // then and drops it, while with test_mode high the node leaves reset with its pin and answers it
    task ring_reset_bypass();
      for (int mode = 0; mode < 2; mode++) begin
        l2c_ring_access probe;
        longint release_edge;
        while (ring_busy)
          @(posedge control.ring_clk);
        ring_busy = 1;
        @(posedge control.ring_clk);
        #5;
        control.test_mode = 1'(mode);
        ring_reset_assert();
        repeat (3)
          @(posedge control.ring_clk);
        #5;
        probe = ring_send(1'b0, REG_INFO, 32'd0);
        @(posedge control.ring_clk);
        release_edge = control.ring_cycle + 1;
        #10;
        control.ring_rst_n = 1;
        repeat (20)
          @(posedge control.ring_clk);
        if (probe.sent != release_edge)
          bench_fail($sformatf("probe sampled at ring edge %0d, not at %0d, the first after the ring reset", probe.sent,
                               release_edge));
        if (mode == 0 && probe.done)
          bench_fail("a frame sampled at the first ring edge after a ring reset was answered");
        if (mode == 1 && !(probe.done && probe.status == STATUS_OK && probe.data == info_expected))
          bench_fail("with test_mode high a frame sampled at the first ring edge after a ring reset was not answered");
        foreach (ring_pending[index])
          if (ring_pending[index] == probe) begin
            ring_pending.delete(index);
            break;
          end
        control.test_mode = 1'b0;
        ring_busy = 0;
      end
      expect_register(REG_INFO, info_expected, "INFO after the ring reset bypass");
    endtask

    // the register ring: register map, passing frames, and ring resets alone
    task test_ring();
      bit [26:0] pool[$];
      bit [26:0] locked[$];
      bit [31:0] previous;
      real offsets[$];
      int completed_before;
      watchdog_cycles = 200000;
      make_pool(pool, 3, 6);
      ring_registers();

      // a lock failure in the log, which no ring reset may clear
      lock_set(fresh_set(), 4, locked);
      void'(issue_stash(fresh_line(set_of_line(locked[0])), 1'b1));
      wait_idle();
      check_overflow("lock failure before the ring resets");

      // ring reset alone in the middle of a ring access, with reads and writes going on
      previous = inject_value(1'b0, 1'b0, 1, 2, 1'b0);
      ring_write(REG_ECC_INJECT, previous);
      traffic_run = 1;
      fork
        core_traffic(pool, 0, 0);
      join_none
      offsets = '{2.0, 20.0, 45.0, 70.0, 95.0, 130.0, 180.0, 255.0, 330.0, 430.0};
      completed_before = reads_completed;
      foreach (offsets[index])
        ring_reset_during_access(offsets[index], inject_value(1'b0, 1'b0, 10 + index, 40 + index, index % 2), previous,
                                 1'b0);
      if (reads_completed - completed_before < 20)
        bench_fail($sformatf("only %0d core reads completed across ten ring resets",
                             reads_completed - completed_before));
      stop_traffic();
      wait_idle();
      check_overflow("lock failure after the ring resets");

      // ring reset alone in mid-traffic
      ring_reset_in_traffic(pool);
      foreach (pool[index]) begin
        l2c_read read;
        read_line(pool[index], 4'(index), read);
      end
      check_overflow("lock failure after ring resets in traffic");

      // a request in the first ring cycle after a ring reset is handled normally
      offsets = '{5.0, 60.0, 150.0};
      foreach (offsets[index])
        ring_reset_during_access(offsets[index], inject_value(1'b0, 1'b0, 20 + index, 50 + index, 1'b0), previous,
                                 1'b1);
      ring_write(REG_ECC_INJECT, 32'd0);
      ring_reset_bypass();
    endtask

    // error-correcting codes and memory errors

    task expect_ecc_count(input int corrected, input int uncorrectable, input string what);
      expect_register(REG_ECC_COUNT, {16'(uncorrectable), 16'(corrected)}, what);
    endtask

    task clear_ecc();
      ring_write(REG_ECC_COUNT, 32'd0);
      expect_register(REG_ECC_COUNT, 32'd0, "ECC_COUNT after a write");
      expect_register(REG_ECC_ADDRESS, 32'd0, "ECC_ADDRESS after a write to ECC_COUNT");
    endtask

    task arm(input bit [31:0] value);
      ring_write(REG_ECC_INJECT, value);
      expect_register(REG_ECC_INJECT, value, "ECC_INJECT armed");
    endtask

    task read_word(input bit [31:0] address, input bit check, output l2c_read read);
      read = make_read(address, 4'd3, 8'd0, 3'd4, BURST_INCR);
      read.check = check;
      issue_read(read);
      wait_read(read);
    endtask

    // every bit of the code word of each 64-bit half in every way, inverted one at a time by a write hit of that half:
    // the read that follows returns the data corrected, and each read counts one corrected error
    task data_syndrome_sweep();
      int set;
      bit [26:0] lines[$];
      l2c_read read;
      int corrected;
      set = fresh_set();
      for (int way = 0; way < 4; way++) begin
        lines.push_back(fresh_line(set));
        read_line(lines[way], 4'(way), read);
      end
      wait_idle();
      clear_ecc();
      corrected = 0;
      foreach (lines[way])
        for (int half = 0; half < 2; half++)
          for (int position = 0; position < 72; position++) begin
            bit [31:0] address;
            l2c_write write;
            address = {lines[way], 1'(position % 2), 1'(half), 3'd0};
            ring_write(REG_ECC_INJECT, inject_value(1'b1, 1'b0, position, 0, 1'b0));
            write = make_write(address, 4'd1, 8'd0, 3'd3, BURST_INCR);
            write.data.push_back(random.beat());
            write.strobe.push_back(16'h00ff << (8 * half));
            write_and_wait(write);
            read = make_read(address, 4'd2, 8'd0, 3'd3, BURST_INCR);
            issue_read(read);
            wait_read(read);
            corrected++;
          end
      expect_ecc_count(corrected, 0, "data code-word sweep");
      expect_register(REG_ECC_ADDRESS, {1'b1, 2'b00, 2'd1, lines[3]}, "ECC_ADDRESS after the data code-word sweep");
      expect_register(REG_ECC_INJECT, inject_value(1'b0, 1'b0, 71, 0, 1'b0), "ECC_INJECT after the data sweep");
    endtask

    // every bit of the tag code word in every way, inverted one at a time by a stash that hits the way's line: the
    // line still hits, and no uncorrectable error is counted
    task tag_syndrome_sweep();
      int set;
      bit [26:0] lines[$];
      l2c_read read;
      bit [31:0] value;
      set = fresh_set();
      for (int way = 0; way < 4; way++) begin
        lines.push_back(fresh_line(set));
        read_line(lines[way], 4'(way), read);
      end
      wait_idle();
      clear_ecc();
      foreach (lines[way])
        for (int position = 0; position < 28; position++) begin
          int fills_before;
          ring_write(REG_ECC_INJECT, inject_value(1'b0, 1'b1, position, 0, 1'b0));
          void'(issue_stash(lines[way], 1'b0));
          wait_idle();
          expect_register(REG_ECC_INJECT, inject_value(1'b0, 1'b0, position, 0, 1'b0),
                          "ECC_INJECT after a stash hit wrote the tag");
          fills_before = store.fills(lines[way]);
          read = make_read(address_of(lines[way], position % 2), 4'd3);
          issue_read(read);
          wait_read(read);
          if (store.fills(lines[way]) != fills_before)
            bench_fail($sformatf("line %h missed with tag code-word bit %0d inverted", lines[way], position));
        end
      ring_read(REG_ECC_COUNT, value);
      if (value[15:0] == 16'd0 || value[31:16] != 16'd0)
        bench_fail($sformatf("ECC_COUNT %h after the tag code-word sweep", value));
      ring_read(REG_ECC_ADDRESS, value);
      if (value[31] != 1'b1 || value[28:27] != 2'd3 || value[7:0] != 8'(set))
        bench_fail($sformatf("ECC_ADDRESS %h after the tag code-word sweep in set %0d", value, set));
      clear_ecc();
    endtask

    task test_ecc();
      bit [26:0] line;
      bit [26:0] locked[$];
      bit [31:0] value;
      bit [127:0] expected;
      l2c_stash stash;
      l2c_read read;
      l2c_write write;
      int set;
      int fills_before;
      watchdog_cycles = 150000;
      clear_ecc();
      expect_register(REG_MEM_ERROR, 32'd0, "MEM_ERROR after reset");

      // one data bit of a stash: corrected on every read and counted
      line = fresh_line(fresh_set());
      arm(inject_value(1'b1, 1'b0, 5, 0, 1'b0));
      stash = issue_stash(line, 1'b0);
      wait_idle();
      expect_register(REG_ECC_INJECT, inject_value(1'b0, 1'b0, 5, 0, 1'b0), "ECC_INJECT after the stash used it");
      read_word(address_of(line, 0), 1'b1, read);
      expect_ecc_count(1, 0, "one corrected data error");
      expect_register(REG_ECC_ADDRESS, {1'b1, 2'b00, 2'd1, line}, "ECC_ADDRESS after a corrected data error");
      read_word(address_of(line, 0), 1'b1, read);
      read_word(address_of(line, 1), 1'b1, read);
      expect_ecc_count(2, 0, "corrected again on the second read only");

      // one check bit of a write hit
      line = fresh_line(fresh_set());
      read_line(line, 4'd1, read);
      wait_idle();
      clear_ecc();
      arm(inject_value(1'b1, 1'b0, 67, 0, 1'b0));
      write_and_wait(line_write(line, 4'd2));
      wait_idle();
      read_line(line, 4'd3, read);
      expect_ecc_count(1, 0, "one corrected check bit");
      expect_register(REG_ECC_ADDRESS, {1'b1, 2'b00, 2'd1, line}, "ECC_ADDRESS after a corrected check bit");

      // two data bits of a stash: SLVERR on that beat with the data as read, the other beat clean
      clear_ecc();
      line = fresh_line(fresh_set());
      arm(inject_value(1'b1, 1'b0, 3, 40, 1'b1));
      stash = issue_stash(line, 1'b0);
      wait_idle();
      read = make_read(address_of(line, 0), 4'd4);
      read.check = 0;
      issue_read(read);
      wait_read(read);
      expected = stash.data[0] ^ (128'h1 << 3) ^ (128'h1 << 40);
      if (read.resp[0] != RESP_SLVERR || read.data[0] != expected)
        bench_fail($sformatf("double data error: beat 0 resp %0d data %h, expected SLVERR and %h", read.resp[0],
                             read.data[0], expected));
      if (read.resp[1] != RESP_OKAY || read.data[1] != stash.data[1])
        bench_fail($sformatf("double data error: clean beat 1 resp %0d data %h", read.resp[1], read.data[1]));
      expect_ecc_count(0, 1, "one uncorrectable data error");
      expect_register(REG_ECC_ADDRESS, {1'b1, 2'b00, 2'd2, line}, "ECC_ADDRESS after an uncorrectable data error");
      void'(issue_stash(line, 1'b0));
      wait_idle();
      read_line(line, 4'd5, read);
      expect_ecc_count(0, 1, "a clean stash over the bad word");

      // two bits of a fill, in the lowest word of the line
      clear_ecc();
      line = fresh_line(fresh_set());
      arm(inject_value(1'b1, 1'b0, 10, 11, 1'b1));
      read_word(address_of(line, 0), 1'b0, read);
      wait_idle();
      expect_register(REG_ECC_INJECT, inject_value(1'b0, 1'b0, 10, 11, 1'b1), "ECC_INJECT after the fill used it");
      ring_read(REG_ECC_COUNT, value);
      read = make_read(address_of(line, 0), 4'd6);
      read.check = 0;
      issue_read(read);
      wait_read(read);
      expected = store.read_beat({line, 1'b0}) ^ (128'h1 << 10) ^ (128'h1 << 11);
      if (read.resp[0] != RESP_SLVERR || read.data[0] != expected || read.resp[1] != RESP_OKAY ||
          read.data[1] != store.read_beat({line, 1'b1}))
        bench_fail($sformatf("double error in a fill: resp %0d %0d data %h %h", read.resp[0], read.resp[1],
                             read.data[0],
                             read.data[1]));
      expect_register(REG_ECC_COUNT, value + 32'h1_0000, "uncorrectable error of a filled line counted once a read");
      write_and_wait(line_write(line, 4'd7));
      read_line(line, 4'd8, read);

      // one tag bit, written with the dirty bit of a write hit: the line still hits
      line = fresh_line(fresh_set());
      read_line(line, 4'd1, read);
      wait_idle();
      clear_ecc();
      arm(inject_value(1'b0, 1'b1, 4, 0, 1'b0));
      write_and_wait(word_write(address_of(line, 1), 4'd2, 16'h0ff0));
      wait_idle();
      expect_register(REG_ECC_INJECT, inject_value(1'b0, 1'b0, 4, 0, 1'b0), "ECC_INJECT after the tag write used it");
      fills_before = store.fills(line);
      read_line(line, 4'd3, read);
      if (store.fills(line) != fills_before)
        bench_fail($sformatf("line %h with one corrected tag bit missed", line));
      ring_read(REG_ECC_COUNT, value);
      if (value[15:0] == 16'd0 || value[31:16] != 16'd0)
        bench_fail($sformatf("ECC_COUNT %h after a corrected tag error", value));
      ring_read(REG_ECC_ADDRESS, value);
      if (value[31] != 1'b1 || value[28:27] != 2'd3 || value[7:0] != set_of_line(line))
        bench_fail($sformatf("ECC_ADDRESS %h after a corrected tag error in set %0d", value, set_of_line(line)));

      // two tag bits: the way misses and is refilled from memory, so the line loses the write
      line = fresh_line(fresh_set());
      read_line(line, 4'd1, read);
      wait_idle();
      clear_ecc();
      arm(inject_value(1'b0, 1'b1, 2, 15, 1'b1));
      write_and_wait(word_write(address_of(line, 0), 4'd2, 16'hffff));
      wait_idle();
      fills_before = store.fills(line);
      read = make_read(address_of(line, 0), 4'd3);
      read.check = 0;
      issue_read(read);
      wait_read(read);
      wait_idle();
      if (store.fills(line) != fills_before + 1)
        bench_fail($sformatf("line %h with an uncorrectable tag did not miss", line));
      if (read.data[0] != store.read_beat({line, 1'b0}) || read.data[1] != store.read_beat({line, 1'b1}) ||
          read.resp[0] != RESP_OKAY || read.resp[1] != RESP_OKAY)
        bench_fail($sformatf("line %h refilled after an uncorrectable tag returned other data than memory", line));
      model.forget_line(line);
      ring_read(REG_ECC_COUNT, value);
      if (value[31:16] == 16'd0)
        bench_fail($sformatf("ECC_COUNT %h after an uncorrectable tag error", value));
      ring_read(REG_ECC_ADDRESS, value);
      if (value[31] != 1'b1 || value[28:27] != 2'd3 || value[7:0] != set_of_line(line))
        bench_fail($sformatf("ECC_ADDRESS %h after an uncorrectable tag error in set %0d", value, set_of_line(line)));
      read_line(line, 4'd4, read);
      clear_ecc();

      // an error answer to a fill is recorded, and its data is installed as delivered
      line = fresh_line(fresh_set());
      store.fail_next_fill = 1;
      read = make_read(address_of(line, 0), 4'd5);
      read.check = 0;
      issue_read(read);
      wait_read(read);
      wait_idle();
      if (read.data[0] != store.read_beat({line, 1'b0}) || read.data[1] != store.read_beat({line, 1'b1}))
        bench_fail("data of a fill answered with an error was not returned as delivered");
      expect_register(REG_MEM_ERROR, 32'h1, "MEM_ERROR after a failed fill");
      fills_before = store.fills(line);
      read_line(line, 4'd6, read);
      if (store.fills(line) != fills_before)
        bench_fail("line of a failed fill was not installed");
      ring_write(REG_MEM_ERROR, 32'h1);
      expect_register(REG_MEM_ERROR, 32'h0, "MEM_ERROR cleared");

      // an error answer to an eviction is recorded
      set = fresh_set();
      lock_set(set, 3, locked);
      line = fresh_line(set);
      write_and_wait(line_write(line, 4'd7));
      wait_idle();
      store.fail_next_write = 1;
      read_line(fresh_line(set), 4'd8, read);
      wait_idle();
      if (store.writes(line) != 1)
        bench_fail($sformatf("dirty line %h in the only unlocked way was not evicted", line));
      expect_register(REG_MEM_ERROR, 32'h2, "MEM_ERROR after a failed eviction");
      ring_write(REG_MEM_ERROR, 32'h2);
      expect_register(REG_MEM_ERROR, 32'h0, "MEM_ERROR cleared");
      expect_ecc_count(0, 0, "no error in the memory-error cases");

      data_syndrome_sweep();
      tag_syndrome_sweep();
    endtask

    // bursts of the slave port, critical beat first, and the register ring

    task unsupported_bursts();
      bit [26:0] present;
      bit [26:0] absent;
      l2c_read read;
      present = fresh_line(fresh_set());
      absent = fresh_line(fresh_set());
      read_line(present, 4'd0, read);
      wait_idle();
      for (int shape = 0; shape < UNSUPPORTED_SHAPES; shape++) begin
        bit [7:0] length;
        bit [2:0] size;
        bit [1:0] burst;
        bit [4:0] offset;
        int fills_before;
        int writes_before;
        l2c_write write;
        unsupported_shape(shape, length, size, burst, offset);
        if (burst_supported({present, offset}, length, size, burst))
          bench_fail($sformatf("unsupported shape %0d is a supported burst", shape));
        fills_before = store.fills_total;
        writes_before = store.writes_total;
        for (int target = 0; target < 2; target++) begin
          read = make_read({target == 0 ? present : absent, offset}, 4'(shape), length, size, burst);
          issue_read(read);
          wait_read(read);
          if (read.beats_seen != int'(length) + 1)
            bench_fail($sformatf("unsupported read shape %0d returned %0d beats", shape, read.beats_seen));
        end
        write = make_write({present, offset}, 4'(shape), length, size, burst);
        for (int beat = 0; beat <= int'(length); beat++) begin
          write.data.push_back(random.beat());
          write.strobe.push_back(16'(random.next()));
          write.w_delay.push_back(random.below(2));
        end
        write_and_wait(write);
        wait_idle();
        if (store.fills_total != fills_before || store.writes_total != writes_before)
          bench_fail($sformatf("unsupported burst shape %0d reached the master port", shape));
        read_line(present, 4'd1, read);
      end
      if (store.fills(absent) != 0)
        bench_fail("an unsupported read fetched its line");
      read_line(absent, 4'd2, read);
    endtask

    task supported_bursts();
      bit [26:0] line;
      l2c_read read;
      l2c_write write;
      int offsets[$];
      line = fresh_line(fresh_set());
      offsets = '{0, 1, 3, 5, 7, 8, 13, 15, 16, 22, 31};
      for (int size = 0; size <= 4; size++)
        foreach (offsets[index]) begin
          bit [31:0] address;
          address = {line, 5'(offsets[index])};
          write = make_write(address, 4'(index), 8'd0, 3'(size), BURST_INCR);
          write.data.push_back(random.beat());
          write.strobe.push_back(beat_lanes(address, 3'(size)) & (random.chance(50) ? 16'hffff : 16'(random.next())));
          issue_write(write);
          read = make_read(address, 4'(index), 8'd0, 3'(size), BURST_INCR);
          issue_read(read);
          wait_write(write);
          wait_read(read);
          read = make_read({line, 5'(offsets[(index + 3) % offsets.size()])}, 4'd15, 8'd0, 3'(size), BURST_INCR);
          issue_read(read);
          wait_read(read);
        end
      for (int beat = 0; beat < 2; beat++) begin
        write = make_write(address_of(line, beat), 4'd3, 8'd1, 3'd4, BURST_WRAP);
        write.data.push_back(random.beat());
        write.data.push_back(random.beat());
        write.strobe.push_back(16'(random.next()));
        write.strobe.push_back(16'(random.next()));
        write_and_wait(write);
        read = make_read(address_of(line, beat), 4'd4, 8'd1, 3'd4, BURST_WRAP);
        issue_read(read);
        wait_read(read);
      end
      read_line(line, 4'd5, read);

      // fills begin with the beat the miss asked for
      line = fresh_line(fresh_set());
      read = make_read(address_of(line, 1), 4'd6, 8'd1, 3'd4, BURST_WRAP);
      issue_read(read);
      wait_read(read);
      if (store.last_fill_address[line] != address_of(line, 1))
        bench_fail($sformatf("fill for a wrapping read from beat 1 started at %h", store.last_fill_address[line]));
      line = fresh_line(fresh_set());
      read = make_read({line, 5'd20}, 4'd7, 8'd0, 3'd2, BURST_INCR);
      issue_read(read);
      wait_read(read);
      if (store.last_fill_address[line] != address_of(line, 1))
        bench_fail($sformatf("fill for a read of beat 1 started at %h", store.last_fill_address[line]));
      line = fresh_line(fresh_set());
      read_line(line, 4'd8, read);
      if (store.last_fill_address[line] != address_of(line, 0))
        bench_fail($sformatf("fill for a read from beat 0 started at %h", store.last_fill_address[line]));
    endtask

    task ring_registers();
      l2c_ring_access access;
      l2c_ring_access second;
      bit [31:0] value;
      bit [7:0] missing[$];
      int latency;

      // register map and reset values
      expect_register(REG_INFO, info_expected, "INFO");
      expect_register(REG_ECC_COUNT, 32'd0, "ECC_COUNT reset value");
      expect_register(REG_ECC_ADDRESS, 32'd0, "ECC_ADDRESS reset value");
      expect_register(REG_ECC_INJECT, 32'd0, "ECC_INJECT reset value");
      expect_register(REG_UNLOCK, 32'd0, "UNLOCK reset value");
      expect_register(REG_OVERFLOW, 32'd0, "OVERFLOW reset value");
      expect_register(REG_MEM_ERROR, 32'd0, "MEM_ERROR reset value");
      for (int word = 0; word < 8; word++) begin
        expect_register(REG_OVERFLOW_MAP + word, 32'd0, "OVERFLOW_MAP reset value");
        ring_read(REG_OVERFLOW_LOG + word, value);
      end
      ring_write(REG_ECC_INJECT, 32'h1fffc);
      expect_register(REG_ECC_INJECT, 32'h1fffc, "ECC_INJECT fields");
      ring_write(REG_ECC_INJECT, 32'h0);
      expect_register(REG_ECC_INJECT, 32'h0, "ECC_INJECT cleared");
      ring_write(REG_OVERFLOW, 32'h113);
      expect_register(REG_OVERFLOW, 32'd0, "OVERFLOW after clearing an empty log");
      ring_write(REG_MEM_ERROR, 32'h3);
      expect_register(REG_MEM_ERROR, 32'd0, "MEM_ERROR after clearing");
      ring_write(REG_INFO, 32'h0);
      expect_register(REG_INFO, info_expected, "INFO after a write");

      // addresses without a register
      missing = '{8'h07, 8'h08, 8'h0f, 8'h18, 8'h28, 8'h30, 8'h80, 8'hff};
      foreach (missing[index]) begin
        ring_request(1'b0, missing[index], 32'd0, access);
        if (access.status != STATUS_NO_REGISTER)
          bench_fail($sformatf("read of register %h answered status %0d, expected NO_REGISTER", missing[index],
                               access.status));
        ring_request(1'b1, missing[index], 32'h5a5a_0000 + missing[index], access);
        if (access.status != STATUS_NO_REGISTER)
          bench_fail($sformatf("write of register %h answered status %0d, expected NO_REGISTER", missing[index],
                               access.status));
      end

      // answers follow within ten ring cycles on a quiet ring
      for (int trial = 0; trial < 4; trial++) begin
        ring_request(1'b0, REG_INFO, 32'd0, access);
        latency = int'(access.answered - access.sent);
        if (latency > 10)
          bench_fail($sformatf("answer %0d ring cycles after its request", latency));
      end

      // frames for other nodes and responses pass one cycle later, and an answer waits for a free cycle
      while (ring_busy)
        @(posedge control.ring_clk);
      ring_busy = 1;
      for (int frame = 0; frame < 12; frame++)
        ring_pass(ring_frame(1'(frame % 3 == 2), random.chance(50), 2'(random.below(4)),
                             4'(frame % 3 == 2 ? 1 : (frame % 2 == 0 ? 0 : 2 + random.below(14))),
                                 8'(random.below(256)),
                             32'(random.next())));
      access = ring_send(1'b0, REG_INFO, 32'd0);
      for (int frame = 0; frame < 16; frame++)
        ring_pass(ring_frame(1'b0, 1'b1, 2'd0, 4'(2 + frame % 14), 8'(frame), 32'(random.next())));
      ring_wait(access);
      if (access.status != STATUS_OK || access.data != info_expected)
        bench_fail("INFO read among passing frames answered wrongly");
      ring_busy = 0;

      // a second request while one is pending is answered with status 3 and not performed
      while (ring_busy)
        @(posedge control.ring_clk);
      ring_busy = 1;
      access = ring_send(1'b1, REG_ECC_INJECT, 32'h0000_1234);
      second = ring_send(1'b1, REG_ECC_INJECT, 32'h0000_5678);
      ring_wait(access);
      ring_wait(second);
      ring_busy = 0;
      if (access.status != STATUS_OK || second.status != STATUS_BUSY)
        bench_fail($sformatf("two requests back to back answered status %0d and %0d, expected 0 and 3", access.status,
                             second.status));
      expect_register(REG_ECC_INJECT, 32'h0000_1234, "ECC_INJECT after a refused second request");
      ring_write(REG_ECC_INJECT, 32'h0);
    endtask

    task test_ports();
      watchdog_cycles = 150000;
      supported_bursts();
      unsupported_bursts();
      rready_percent = 50;
      bready_percent = 50;
      store.ar_ready_percent = 60;
      store.aw_ready_percent = 60;
      store.w_ready_percent = 60;
      supported_bursts();
      unsupported_bursts();
      rready_percent = 100;
      bready_percent = 100;
      store.forget_settings();
    endtask

    // random traffic on every port against the model

    task stash_traffic(input bit [26:0] pool[$]);
      traffic_threads++;
      while (traffic_run) begin
        if (!stash_pause) begin
          int count;
          count = random.range(1, 3);
          for (int index = 0; index < count; index++) begin
            l2c_stash stash;
            stash = issue_stash(pool[random.below(pool.size())], random.chance(lock_percent), random.below(3));
            stash.gap = random.chance(80) ? 0 : random.below(3);
          end
        end
        wait_cycles(random.range(70, 220));
      end
      traffic_threads--;
    endtask

    task random_unlock(input bit [26:0] pool[$]);
      bit [26:0] candidates[$];
      bit [26:0] line;
      foreach (pool[index])
        if (model.is_locked(pool[index]))
          candidates.push_back(pool[index]);
      line = candidates.size() > 0 && random.chance(80) ? candidates[random.below(candidates.size())] :
                                                           pool[random.below(pool.size())];

      // No stash is accepted while the unlock is in flight. A stash accepted earlier can still wait in the block, and
      // if it misses its full set, the unlock may pass it. Its outcome is then learnt once the block is idle.
      stash_pause = 1;
      while (stash_queue.size() > 0 || stash_unsettled.size() > 0)
        @(posedge control.clk);

      // Rev B learns the order from the log, so every failure since it was cleared must fit there. No stash is taken
      // until the order is learnt, so the failures counted now are all that can meet the unlock.
      if (revision != 0 && model.failures.size() > 8) begin
        core_pause = 1;
        wait_idle();
        check_overflow("before an unlock");
        ring_write(REG_OVERFLOW, 32'h1);
        model.clear_log();
        core_pause = 0;
      end
      unlock_line(line);
      model.unlock(line);
      unlocks_done++;
      if (model.unlock_order_open()) begin
        core_pause = 1;
        wait_idle();
        check_unlock_passed();
        core_pause = 0;
      end
      stash_pause = 0;
    endtask

    function string stash_kind(bit lock);
      if (lock)
        return "locking";
      return "plain";
    endfunction

    // every stash that an unlock passed is read back with its data, and one that kept its lock hits
    task check_unlock_passed();
      while (model.unlock_passed.size() > 0) begin
        l2c_stash stash;
        l2c_read read;
        int fills_before;
        stash = model.unlock_passed.pop_front();
        $display("%s stash of line %h passed an unlock in set %0d", stash_kind(stash.lock), stash.line,
                 set_of_line(stash.line));
        fills_before = store.fills(stash.line);
        read_line(stash.line, 4'd0, read);
        if (stash.lock && store.fills(stash.line) != fills_before)
          bench_fail($sformatf("locking stash of line %h passed an unlock and kept its lock, but the line missed",
                               stash.line));
      end
    endtask

    task ring_traffic(input bit [26:0] pool[$]);
      traffic_threads++;
      while (traffic_run) begin
        int choice;
        wait_cycles(random.range(150, 450));
        choice = random.below(6);
        if (traffic_run && choice == 0)
          expect_register(REG_INFO, info_expected, "INFO during traffic");
        else if (traffic_run && choice == 1)
          expect_register(REG_ECC_COUNT, 32'd0, "ECC_COUNT during traffic");
        else if (traffic_run && choice == 2) begin
          bit [31:0] value;
          ring_read(REG_OVERFLOW, value);
          if (value[8] != 1'b0)
            bench_fail($sformatf("OVERFLOW reads %h during traffic, with the stash fell back bit set", value));
          if (random.chance(50))
            ring_write(REG_OVERFLOW, 32'h100);
        end
        else if (traffic_run)
          random_unlock(pool);
      end
      traffic_threads--;
    endtask

    task test_random();
      bit [26:0] pool[$];
      int variant;
      int operations;
      l2c_read read;
      operations = 12000;
      void'($value$plusargs("ops=%d", operations));
      lock_percent = 35;
      void'($value$plusargs("lock_percent=%d", lock_percent));
      watchdog_cycles = 300000;
      variant = seed % 3;
      if (variant == 1) begin
        rready_percent = 55;
        bready_percent = 55;
        store.ar_ready_percent = 50;
        store.aw_ready_percent = 60;
        store.w_ready_percent = 60;
        store.read_latency_min = 2;
        store.read_latency_max = 60;
        store.write_latency_min = 2;
        store.write_latency_max = 60;
      end
      else if (variant == 2) begin
        store.read_latency_min = 1;
        store.read_latency_max = 8;
        store.write_latency_min = 1;
        store.write_latency_max = 8;
        store.ready_after_valid = 1;
      end
      else begin
        rready_percent = 85;
        bready_percent = 85;
        store.read_latency_min = 4;
        store.read_latency_max = 30;
      end
      make_pool(pool, 6, 8);
      traffic_run = 1;
      stash_pause = 0;
      fork
        core_traffic(pool, 0, operations);
        stash_traffic(pool);
        ring_traffic(pool);
      join_none
      wait_cycles(2);
      while (core_traffic_left > 0)
        @(posedge control.clk);
      stop_traffic();
      wait_idle();
      rready_percent = 100;
      bready_percent = 100;
      store.forget_settings();
      foreach (pool[index])
        read_line(pool[index], 4'(index), read);
      wait_idle();
      $display("random run: %0d reads, %0d writes, %0d stashes, %0d fills, %0d memory writes", reads_completed,
               writes_completed, stashes_accepted, store.fills_total, store.writes_total);
      $display("random run: %0d lock failures, %0d write-throughs, %0d unlocks, %0d met by waiting stashes",
               model.lock_failures, model.write_through_seen, unlocks_done, model.unlock_orders_met);
      check_overflow("end of the random run");
      expect_register(REG_ECC_COUNT, 32'd0, "ECC_COUNT after the random run");
      expect_register(REG_ECC_ADDRESS, 32'd0, "ECC_ADDRESS after the random run");
      expect_register(REG_MEM_ERROR, 32'd0, "MEM_ERROR after the random run");
      expect_register(REG_UNLOCK, 32'd0, "UNLOCK after the random run");
      expect_write_throughs("random run");
    endtask

    task run();
      $timeformat(-9, 1, " ns", 0);
      power_on_reset();
      read_info();
      case (test_name)
        "workload": test_workload();
        "order": test_order();
        "lock": test_lock();
        "buffers": test_buffers();
        "reset": test_reset();
        "ring": test_ring();
        "ecc": test_ecc();
        "ports": test_ports();
        "random": test_random();
        default: bench_fail($sformatf("no test named %s", test_name));
      endcase
      wait_idle();
      expect_write_throughs("end of run");
      check_stash_bit("end of run");
      $display("test %s passed at cycle %0d", test_name, control.cycle);
      $display("BENCH PASS");
      $finish;
    endtask
  endclass

endpackage
