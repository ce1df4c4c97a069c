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
    int extra_sweep;
    l2c_random random;
    l2c_memory_store store;
    l2c_ref_model model;
    int line_buffers;
    int revision;
    int revision_expected;
    int limited;
    int erratum_only;
    int erratum_case;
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
      l2c_ref_model_pkg::set_count = 256;
      void'($value$plusargs("sets=%d", l2c_ref_model_pkg::set_count));
      if (set_count != 256 && set_count != 512)
        bench_fail($sformatf("+sets=%0d, but the design has 256 or 512 sets", set_count));
      l2c_ref_model_pkg::set_bits = $clog2(set_count);

      // the tag sweep after a core reset takes one cycle a set, so every wait and bound set by it grows by this
      extra_sweep = set_count - 256;
      random = new(seed);
      store = new;
      model = new(store);
      watchdog_cycles = 400000;
      line_buffers = 0;
      revision = 0;
      revision_expected = -1;
      void'($value$plusargs("revision=%d", revision_expected));

      // +erratum=N with +erratum_case=K runs only that erratum's cases, or only its K-th
      limited = 0;
      erratum_only = 0;
      void'($value$plusargs("erratum=%d", erratum_only));
      erratum_case = 0;
      void'($value$plusargs("erratum_case=%d", erratum_case));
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
      for (int word = 0; word < set_count / 32; word++)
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


    // The stride is 37 modulo 256, so the low eight bits of the set follow the same sequence at either size, and at
    // 512 sets only the top bit (address bit 13) is added.
    function int fresh_set();
      set_cursor = (set_cursor + 37 + set_count - 256) % set_count;
      return set_cursor;
    endfunction

    function bit [26:0] fresh_line(int set);
      tag_cursor++;
      return make_line(19'(tag_cursor * 8191 + 19'h2a5a5), set);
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
      wait_cycles(305 + extra_sweep);
    endtask

    // cycles from the first edge that sees rst_n high to the first ready: one a set, two in the reset synchronizer
    // unless test_mode bypasses it, and one
    function int first_ready_delay(bit bypass);
      return set_count + (bypass ? 1 : 3);
    endfunction

    // the revision field selects the lock limit that the model applies; +revision=N also demands that revision
    task read_info();
      bit [31:0] value;
      ring_read(REG_INFO, value);
      line_buffers = value[11:8];
      revision = value[15:12];
      if (value[7:0] != 8'h4c || revision > 3 || value[31:20] != 12'd0 || value[19:16] != 4'(set_bits - 8) ||
          line_buffers < 4 || line_buffers > 7)
        bench_fail($sformatf("INFO reads %h, expected 0x4c, revision 0 to 3, size %0d and 4 to 7 line buffers", value,
                             set_bits - 8));
      if (revision_expected >= 0 && revision != revision_expected)
        bench_fail($sformatf("INFO reads %h, revision %0d, expected revision %0d", value, revision,
                             revision_expected));
      info_expected = value;
      store.line_buffers = line_buffers;
      model.revision = revision;

      // rev C and revision 3 keep rev B's lock limit
      limited = revision != 0;
      $display("INFO %h, %0d line buffers, rev %s", value, line_buffers, revision_name(revision));
    endtask

    function string revision_name(int number);
      return number == 0 ? "A" : number == 1 ? "B" : number == 2 ? "C" : "3";
    endfunction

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
      watchdog_cycles = 60000 + extra_sweep;
      store.read_latency_min = 8;
      store.read_latency_max = 24;

      // preload: locked and unlocked stashes and read misses, at most two lines a set
      for (int index = 0; index < 384; index++) begin
        bit [26:0] line;
        line = make_line(19'h100 + 19'(index / set_count), index % set_count);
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
      if (store.writes(second_line) != 1 - limited)
        bench_fail($sformatf("R1: failed locking stash of %h written to memory %0d times, expected %0d", second_line,
                             store.writes(second_line), 1 - limited));
      if (store.writes(first_line) != limited)
        bench_fail($sformatf("R1: line %h of the first locking stash written to memory %0d times, expected %0d",
                             first_line, store.writes(first_line), limited));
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
      watchdog_cycles = 150000 + extra_sweep;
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
    // line's own lock failed, so its unlock, written second, finds it unlocked. The last unlock written waits behind
    // three others, and it is always of a locked line, so that an unlock lost there leaves a lock and one more failure.
    // The specification gives no depth for the unlock queue and lets a full queue delay the answer, so the stash is let
    // go after a while in any case.
    task unlock_queue_behind_stash(input bit [26:0] first);
      bit [26:0] lines[$];
      bit [26:0] unlocks[$];
      l2c_stash stash;
      bit [31:0] value;
      int set;
      int waited;
      set = set_of_line(first);
      lines.push_back(first);
      for (int way = 1; way < 4; way++)
        lines.push_back(first ^ make_line(19'(1 << way), 0));
      foreach (lines[way])
        void'(issue_stash(lines[way], 1'b1));
      wait_idle();

      // unlock order
      unlocks.push_back(first);
      foreach (lines[way])
        if (way > 0 && !model.is_locked(lines[way]))
          unlocks.push_back(lines[way]);
      foreach (lines[way])
        if (way > 0 && model.is_locked(lines[way]))
          unlocks.push_back(lines[way]);
      if (!model.is_locked(unlocks[3]))
        bench_fail($sformatf("the last of four queued unlocks is of line %h, which the model holds unlocked", unlocks[3]));

      stash = issue_stash(first, 1'b1);
      stash.hold_second = 1;
      while (stash.accepted < 0)
        @(posedge control.clk);
      unlock_writes_answered = 0;
      fork
        unlock_writes(unlocks);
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
    task lock_limit(input int set);
      bit [26:0] locked[$];
      bit [26:0] line;
      bit [26:0] dirty;
      bit [26:0] miss;
      bit [26:0] next_miss;
      l2c_read read;
      int fills_before;
      int writes_before;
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
      watchdog_cycles = 200000 + extra_sweep;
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
      if (store.fills(line) != 2 - limited)
        bench_fail($sformatf("reads of line %h in a set at the lock limit fetched it %0d times, expected %0d", line,
                             store.fills(line), 2 - limited));
      line = fresh_line(set);
      write = word_write(address_of(line, 1), 4'd3, 16'h0ff0);
      write_and_wait(write);
      wait_idle();
      if (store.writes(line) != 1 - limited)
        bench_fail($sformatf("write miss of %h in a set at the lock limit reached memory %0d times, expected %0d",
                             line, store.writes(line), 1 - limited));
      fills_before = store.fills(line);
      read_line(line, 4'd4, read);
      if (store.fills(line) != fills_before + 1 - limited)
        bench_fail($sformatf("written line %h of a set at the lock limit fetched %0d times by a read, expected %0d",
                             line, store.fills(line) - fills_before, 1 - limited));
      line = fresh_line(set);
      write_and_wait(line_write(line, 4'd5));
      wait_idle();
      if (store.writes(line) != 1 - limited)
        bench_fail($sformatf("full-line write of %h in a set at the lock limit written back %0d times, expected %0d",
                             line, store.writes(line), 1 - limited));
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
      unlock_queue_behind_stash(make_line(19'h7ffff, set_count - 1));
      unlock_queue_behind_stash(make_line(19'h00000, 0));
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
        lock_limit(fresh_set());

      // at 512 sets, sets that 256 sets would join, and the lock limit and bitmap in the upper half
      if (set_count > 256) begin
        split_set_lines();
        upper_bitmap();
        if (revision != 0)
          lock_limit(unlocked_upper_set(300));
      end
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
    // so that an array write is ready in most of the other slots. The stash still gets its turn: a read accepted at
    // the settle bound after its last beat returns the stashed line.
    task stash_among_fills();
      bit [26:0] target;
      l2c_read stream[$];
      l2c_read read;
      l2c_stash stash;
      longint due;
      int settle;
      store.read_latency_min = 1;
      store.read_latency_max = 3;
      settle = store.stash_settle_cycles();
      target = fresh_line(fresh_set());
      @(negedge control.clk);
      for (int index = 0; index < 8; index++) begin
        stream.push_back(make_read(address_of(fresh_line(fresh_set())), 4'(index + 1)));
        issue_read(stream[index]);
      end
      while (stream[4].accepted < 0)
        @(posedge control.clk);
      stash = issue_stash(target, 1'b0);
      while (stash.last_beat < 0 || control.cycle < stash.last_beat + settle - 6) begin
        @(posedge control.clk);
        if (ar_queue.size() == 0) begin
          stream.push_back(make_read(address_of(fresh_line(fresh_set())), 4'(stream.size() % 15 + 1)));
          issue_read(stream[stream.size() - 1]);
        end
      end
      due = stash.last_beat + settle;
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

    // a fresh set that holds no lock
    function int unlocked_set();
      int set;
      set = fresh_set();
      for (int step = 0; step < set_count && model.locked_count[set] != 0; step++)
        set = fresh_set();
      if (model.locked_count[set] != 0)
        bench_fail("every set holds a lock");
      return set;
    endfunction

    // Three ways of a set are locked, and two-beat read misses to 60 other lines of the set keep coming, so that each
    // takes the free way in turn. A locking stash to the set, taken among them, must be performed by the settle bound
    // after its last beat. In rev A it takes the fourth lock, and a read of its line accepted at the bound hits with
    // the stashed data. From rev B on its lock fails, and OVERFLOW read at the bound already logs it.
    task stash_among_set_misses();
      string first_failure;
      string failed_rounds;
      int failures;
      bit read_check;
      int rounds;
      first_failure = "";
      failed_rounds = "";
      failures = 0;
      read_check = model.lock_capacity() == 4;
      rounds = 32;
      watchdog_cycles += rounds * 10000;
      for (int round = 0; round < rounds; round++) begin
        int set;
        int after;
        int depth;
        int settle;
        int next;
        int open;
        bit [26:0] locked[$];
        bit [26:0] lines[$];
        l2c_read stream[$];
        l2c_read read;
        l2c_stash stash;
        longint due;
        longint checked;
        longint answered;
        real edge_time;
        real ring_period;
        real bound_time;
        bit [31:0] value;
        string outcome;

        // Even rounds take fills of 4 to 24 cycles. Odd rounds take one fixed latency, with which the slots
        // that free the way repeat exactly, so that a stash that loses the way once would lose it to every miss.
        store.read_latency_min = round % 2 == 0 ? 4 : 4 + 4 * (round / 2 % 6);
        store.read_latency_max = round % 2 == 0 ? 24 : store.read_latency_min;
        set = unlocked_set();
        lock_set(set, 3, locked);
        clear_overflow();
        for (int index = 0; index < 60; index++)
          lines.push_back(fresh_line(set));
        after = 3 + round * 7 % 17;
        settle = store.stash_settle_cycles();

        // The read at the bound needs a free entry of the eight-entry read table, so in rev A seven misses at most
        // are open, and each is issued as soon as one completes. Otherwise every miss is queued at once, which keeps
        // ARVALID high.
        depth = read_check ? 7 : lines.size();
        next = 0;
        stash = null;
        due = -1;
        @(negedge control.clk);
        forever begin
          open = 0;
          foreach (stream[index])
            if (!stream[index].done)
              open++;
          while (next < lines.size() && open < depth && (due < 0 || control.cycle < due - 3)) begin
            stream.push_back(make_read(address_of(lines[next]), 4'(next % 15 + 1)));
            issue_read(stream[next]);
            next++;
            open++;
          end
          // nested, since not every simulator stops at the first false term of a condition
          if (stash == null && stream.size() > after) begin
            if (stream[after].accepted >= 0)
              stash = issue_stash(fresh_line(set), 1'b1);
          end
          if (stash != null) begin
            if (stash.last_beat >= 0)
              due = stash.last_beat + settle;
          end
          if (due >= 0 && control.cycle >= due - (read_check ? 1 : 30))
            break;
          @(posedge control.clk);
        end

        // check at the bound
        outcome = "";
        if (read_check) begin
          int fills_before;
          fills_before = store.fills(stash.line);
          read = make_read(address_of(stash.line), 4'd0);
          read.check = 0;
          issue_read(read);
          wait_read(read);
          if (read.data.size() != 2 || read.data[0] != stash.data[0] || read.data[1] != stash.data[1])
            outcome = "returned other data than the stash";
          else if (read.first_beat - read.accepted > 6 || store.fills(stash.line) != fills_before)
            outcome = $sformatf("missed, first beat %0d cycles after acceptance", read.first_beat - read.accepted);
          checked = read.accepted;
          $display("stash among set misses, round %0d: set %0d, stash after miss %0d, bound %0d, read of its line %s",
                   round, set, after + 1, settle,
                   $sformatf("accepted %0d cycles after the last beat, %s", checked - stash.last_beat,
                             outcome == "" ? "hit" : outcome));
          if (read.accepted < due)
            bench_fail("the read of the stash's line was accepted before the settle bound");
        end
        else begin
          if (model.overflow_entries != 1 || model.overflow_log[0] != stash.line)
            bench_fail($sformatf("the model expected the locking stash of %h to set %0d to fail", stash.line, set));

          // The frame goes out at the first ring edge from which the block samples it, one ring cycle later, at or
          // after the bound, so that OVERFLOW cannot be read before the bound.
          @(posedge control.ring_clk);
          edge_time = $realtime;
          @(posedge control.ring_clk);
          ring_period = $realtime - edge_time;
          bound_time = $realtime + (due - control.cycle) * period_ns;
          while ($realtime + 2.0 * ring_period < bound_time)
            @(posedge control.ring_clk);
          checked = due + longint'(($realtime + 2.0 * ring_period - bound_time) / period_ns);
          #1;
          ring_read(REG_OVERFLOW, value);
          answered = control.cycle;
          if (value != model.overflow_register())
            outcome = $sformatf("OVERFLOW reads %h, expected %h", value, model.overflow_register());
          else begin
            ring_read(REG_OVERFLOW_LOG, value);
            if (value[26:0] != stash.line)
              outcome = $sformatf("log entry 0 holds %h, expected %h", value[26:0], stash.line);
          end
          $display("stash among set misses, round %0d: set %0d, stash after miss %0d, bound %0d, OVERFLOW read %s",
                   round, set, after + 1, settle,
                   $sformatf("sampled %0d and answered %0d cycles after the last beat, %s", checked - stash.last_beat,
                             answered - stash.last_beat, outcome == "" ? "failure logged" : outcome));
        end
        if (outcome != "") begin
          if (failures == 0)
            first_failure = $sformatf("round %0d, set %0d, %0d cycles after the stash's last beat (bound %0d): %s",
                                      round, set, checked - stash.last_beat, settle, outcome);
          failed_rounds = {failed_rounds, $sformatf(" %0d", round)};
          failures++;
        end

        // the rest of the misses
        while (next < lines.size()) begin
          stream.push_back(make_read(address_of(lines[next]), 4'(next % 15 + 1)));
          issue_read(stream[next]);
          next++;
        end
        foreach (stream[index])
          wait_read(stream[index]);
        wait_idle();
      end
      if (failures > 0)
        bench_fail($sformatf("stash among set misses: %s in %0d of %0d rounds%s, first in %s",
                             "stash not performed by the settle bound", failures, rounds, failed_rounds,
                             first_failure));
      check_overflow("stash among set misses");
      expect_write_throughs("stash among set misses");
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
      watchdog_cycles = 400000 + extra_sweep;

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
      if (stash.write_through || model.overflow_entries != limited)
        bench_fail($sformatf("the model expected the waiting locking stash to %s", revision == 0 ? "lock" : "fail"));
      check_overflow("locking stash that waited for a fill");
      read_line(absent, 4'd3, read);
      read_line(stash.line, 4'd4, read);
      foreach (locked[way])
        read_line(locked[way], 4'd5, read);

      miss_stash_read_meet();
      meet_eviction_sweep();
      stash_among_fills();
      stash_among_set_misses();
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
      if (control.cycle - released < 150 + extra_sweep) begin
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
      if (first_read.accepted - released > 300 + extra_sweep || first_write.aw_at - released > 300 + extra_sweep ||
          first_stash.accepted - released > 300 + extra_sweep)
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
      wait_cycles(800 + extra_sweep);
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
          if (control.cycle - released > 400 + extra_sweep)
            bench_fail($sformatf("no ready within %0d cycles of a core reset with test_mode %0d", 400 + extra_sweep,
                                 mode));
        end
        delay[mode] = control.first_ready - released;
        @(posedge control.clk);
        #(period_ns * 0.1);
        control.test_mode = 1'b0;
      end
      $display("first ready %0d cycles after core reset, %0d with test_mode high", delay[0], delay[1]);
      if (delay[0] > 300 + extra_sweep)
        bench_fail($sformatf("first ready %0d cycles after core reset, more than %0d", delay[0], 300 + extra_sweep));
      if (delay[0] != first_ready_delay(1'b0))
        bench_fail($sformatf("first ready %0d cycles after core reset, expected %0d", delay[0],
                             first_ready_delay(1'b0)));
      if (delay[1] != delay[0] - 2)
        bench_fail($sformatf("with test_mode high the first ready came %0d cycles after core reset, expected %0d",
                             delay[1], delay[0] - 2));
    endtask

    task test_reset();
      bit [26:0] pool[$];
      real offsets[$];
      l2c_ring_access access;
      longint released;
      // sixteen sweeps in a 512-set run: power-on, fourteen resets here and one in the upper sets
      watchdog_cycles = 200000 + 16 * extra_sweep;
      lock_percent = 10;
      make_pool(pool, 3, 6);
      store.read_latency_min = 6;
      store.read_latency_max = 40;

      // at 512 sets, the upper half taken before a core reset in mid-traffic
      if (set_count > 256)
        upper_sets_reset();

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
      wait_cycles(305 + extra_sweep);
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

    // errata cases

    function bit erratum_case_runs(int erratum, int index);
      return (erratum_only == 0 || erratum_only == erratum) && (erratum_case == 0 || erratum_case == index);
    endfunction

    // one more locking stash than the model leaves room for in the set of a line: the last fails, and so does one
    // more if the block kept a lock that the model has released
    task expect_locks(input bit [26:0] line, input string what);
      int set;
      int room;
      set = set_of_line(line);
      room = model.lock_capacity() - model.locked_count[set];
      clear_overflow();
      for (int index = 0; index <= room; index++)
        void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      expect_write_throughs(what);
      check_overflow(what);
    endtask

    // A ring reset, and a frame sampled at the third ring edge after its release, the first that the node takes.
    // Returns that frame's access once it has been sampled.
    task ring_reset_then_send(input bit write, input bit [7:0] register, input bit [31:0] data,
                              output l2c_ring_access probe);
      longint release_edge;
      ring_reset_assert();
      repeat (2)
        @(posedge control.ring_clk);
      #5;
      @(posedge control.ring_clk);
      #10;
      control.ring_rst_n = 1;
      release_edge = control.ring_cycle;
      repeat (2)
        @(posedge control.ring_clk);
      probe = ring_send(write, register, data);
      while (probe.sent < 0)
        @(posedge control.ring_clk);
      if (probe.sent != release_edge + 2)
        bench_fail($sformatf("frame after a ring reset sampled at ring edge %0d, not at %0d, the third after release",
                             probe.sent, release_edge + 2));
    endtask

    // UNLOCK writes of line L and of three lines of other sets, which fill the unlock queue behind a stash of L that
    // the caller keeps waiting, and a fifth of line M, which the core side takes but cannot answer while the queue
    // is full. Returns with the fifth write sent, not yet answered, and ring_busy set.
    task fill_unlock_queue(input bit [26:0] first, input bit [26:0] held_line, output l2c_ring_access held,
                           output bit [26:0] queued[$]);
      queued.delete();
      queued.push_back(first);
      for (int index = 0; index < 3; index++)
        queued.push_back(fresh_line(fresh_set()));
      foreach (queued[index])
        ring_write(REG_UNLOCK, {5'd0, queued[index]});
      while (ring_busy)
        @(posedge control.ring_clk);
      ring_busy = 1;
      held = ring_send(1'b1, REG_UNLOCK, {5'd0, held_line});
      repeat (16)
        @(posedge control.ring_clk);
      if (held.done)
        bench_fail($sformatf("a fifth UNLOCK write was answered while four waited behind a stash of %h", first));
    endtask

    // the held UNLOCK write behind a locking stash of L whose second beat is held
    task held_unlock_write(input bit [26:0] first, input bit [26:0] held_line, output l2c_stash stash,
                           output l2c_ring_access held, output bit [26:0] queued[$]);
      stash = issue_stash(first, 1'b1);
      stash.hold_second = 1;
      while (stash.accepted < 0)
        @(posedge control.clk);
      fill_unlock_queue(first, held_line, held, queued);
    endtask

    // E1: an UNLOCK write of M held across a ring reset by a full unlock queue, and the first access after the reset,
    // an INFO read or an UNLOCK write of another locked line N. The access waits until the queue has taken the held
    // write, and is then performed and answered as its own. The queue waits behind a locking stash of L, either with
    // its second beat held, or in a set locked to the limit (L, M and N among its locked lines) with the memory
    // holding a fill in every line buffer that a fill may take, so that the stash of the locked line L waits for one.
    task e1_held_unlock(input bit unlock_instead, input bit locked_set);
      bit [26:0] first;
      bit [26:0] held_line;
      bit [26:0] other;
      bit [26:0] queued[$];
      bit [26:0] locked[$];
      bit [26:0] filling[$];
      l2c_stash stash;
      l2c_ring_access held;
      l2c_ring_access probe;
      string what;
      what = unlock_instead ? "UNLOCK write of a locked line" : "INFO read";
      if (locked_set) begin
        lock_set(fresh_set(), model.lock_capacity(), locked);
        first = locked[0];
        held_line = locked[1];
        other = locked[2];
        for (int index = 0; index < line_buffers - 1; index++) begin
          filling.push_back(fresh_line(fresh_set()));
          store.held_lines[filling[index]] = 1'b1;
          issue_read(make_read(address_of(filling[index]), 4'(index + 1)));
        end
        foreach (filling[index])
          while (store.fills(filling[index]) == 0)
            @(posedge control.clk);
        stash = issue_stash(first, 1'b1);
        while (stash.last_beat < 0)
          @(posedge control.clk);
        fill_unlock_queue(first, held_line, held, queued);
      end
      else begin
        first = fresh_line(fresh_set());
        held_line = fresh_line(fresh_set());
        other = fresh_line(fresh_set());
        void'(issue_stash(held_line, 1'b1));
        void'(issue_stash(other, 1'b1));
        wait_idle();
        held_unlock_write(first, held_line, stash, held, queued);
      end
      if (unlock_instead)
        ring_reset_then_send(1'b1, REG_UNLOCK, {5'd0, other}, probe);
      else
        ring_reset_then_send(1'b0, REG_INFO, 32'd0, probe);

      // the access reaches the core side while the queue is still full
      repeat (8)
        @(posedge control.ring_clk);
      if (probe.done)
        bench_fail($sformatf("E1: %s after a ring reset answered while the unlock queue was full", what));
      stash.hold_second = 0;
      foreach (filling[index])
        store.held_lines.delete(filling[index]);
      ring_wait(probe);
      ring_busy = 0;
      $display("E1 %s at ring edge %0d after a ring reset with an UNLOCK write held%s: status %0d data %h at edge %0d",
               what, probe.sent, locked_set ? " in a locked set" : "", probe.status, probe.data, probe.answered);
      if (probe.status != STATUS_OK)
        bench_fail($sformatf("E1: %s after a ring reset with an UNLOCK write held answered status %0d", what,
                             probe.status));
      if (!unlock_instead && probe.data != info_expected)
        bench_fail($sformatf("E1: INFO read after a ring reset with an UNLOCK write held answered %h, expected INFO %h",
                             probe.data, info_expected));
      if (unlock_instead && probe.data != {5'd0, other})
        bench_fail($sformatf("E1: UNLOCK write of %h after a ring reset answered with data %h", other, probe.data));

      // M's unlock was taken by the core side before the reset, so it is performed
      wait_idle();
      wait_unlock_done("E1 unlocks");
      foreach (queued[index])
        model.unlock(queued[index]);
      model.unlock(held_line);
      if (unlock_instead)
        model.unlock(other);
      if (locked_set)
        expect_locks(held_line, $sformatf("E1: set %0d after a ring reset, lines %h%s unlocked", set_of_line(held_line),
                                          held_line, unlock_instead ? $sformatf(" and %h", other) : ""));
      else
        expect_locks(held_line, "E1: the held UNLOCK write's line after the ring reset");
      if (unlock_instead && !locked_set)
        expect_locks(other, $sformatf("E1: line %h after its UNLOCK write after a ring reset, unlocked", other));
    endtask

    // RC5: the same held UNLOCK write with the ring reset near the cycle in which the queue takes it, which the ports
    // do not show, so the reset comes 0 to 47 cycles after the stash's second beat. No timing may leave the register
    // block holding a later access, so the INFO read after the reset is answered with INFO and the next UNLOCK write
    // of a locked line is answered and performed.
    task e1_reset_at_take();
      for (int offset = 0; offset < 48; offset++) begin
        bit [26:0] first;
        bit [26:0] held_line;
        bit [26:0] locked;
        bit [26:0] queued[$];
        l2c_stash stash;
        l2c_ring_access held;
        l2c_ring_access probe;
        first = fresh_line(fresh_set());
        locked = fresh_line(fresh_set());
        void'(issue_stash(locked, 1'b1));
        wait_idle();

        held_line = fresh_line(fresh_set());
        held_unlock_write(first, held_line, stash, held, queued);
        stash.hold_second = 0;
        while (stash.last_beat < 0)
          @(posedge control.clk);
        wait_cycles(offset);
        #(period_ns * random.below(100) / 100.0);
        ring_reset_then_send(1'b0, REG_INFO, 32'd0, probe);
        ring_wait(probe);
        ring_busy = 0;
        if (probe.status != STATUS_OK || probe.data != info_expected)
          bench_fail($sformatf({"E1: INFO read after a ring reset %0d cycles after the held stash went on answered ",
                                "status %0d data %h, expected INFO %h"}, offset, probe.status, probe.data,
                               info_expected));

        ring_write(REG_UNLOCK, {5'd0, locked});
        wait_idle();
        wait_unlock_done("E1 unlock after a ring reset at the take");
        foreach (queued[index])
          model.unlock(queued[index]);
        model.unlock(held_line);
        model.unlock(locked);
        expect_locks(locked, $sformatf("E1: line %h after its UNLOCK write, ring reset %0d cycles after the stash",
                                       locked, offset));
      end
      $display("E1 ring reset at the take: 48 offsets");
    endtask

    // E4's sweep writes ECC_INJECT with both arm bits clear, each access with its own value
    function bit [31:0] e4_value(int trial, bit dropped);
      int code;
      code = 2 * trial + dropped + 1;
      return inject_value(1'b0, 1'b0, code % 128, code / 128, 1'b0);
    endfunction

    function string e4_form_name(int form);
      case (form)
        0: return "in a reset across its edge";
        1: return "in a reset over two edges";
        2: return "first edge after a 3 ns pulse";
        3: return "first edge after a 1.5 clk pulse";
        default: return "second edge after a 3 ns pulse";
      endcase
    endfunction

    // One trial of E4: E1's held UNLOCK write and a ring reset, then an ECC_INJECT write that the core side defers
    // behind it. The stash's second beat is let go so that a ring_clk edge falls `offset` clk cycles after it, and a
    // second ring reset in one of five forms drops a frame for the node (another ECC_INJECT write) sampled at that
    // edge. The take is near that edge for some offset, and ECC_INJECT then tells which write was performed. Returns
    // the offset measured and whether the deferred write was performed.
    task e4_trial(input int trial, input int offset, input int form, input real clk_period, input real ring_period,
                  inout bit [31:0] injected, output int measured, output bit deferred_run);
      bit [26:0] first;
      bit [26:0] held_line;
      bit [26:0] queued[$];
      l2c_stash stash;
      l2c_ring_access held;
      l2c_ring_access deferred;
      l2c_ring_access dropped;
      bit [31:0] deferred_value;
      bit [31:0] dropped_value;
      bit [31:0] value;
      bit dropped_run;
      real start;
      real edge_time;
      real cut;
      int ahead;
      int beat_edge;
      longint frame_cycle;
      string where;
      first = fresh_line(fresh_set());
      held_line = fresh_line(fresh_set());
      deferred_value = e4_value(trial, 1'b0);
      dropped_value = e4_value(trial, 1'b1);
      where = $sformatf("frame %0d clk cycles after the stash's second beat, %s", offset, e4_form_name(form));
      held_unlock_write(first, held_line, stash, held, queued);
      ring_reset_then_send(1'b1, REG_ECC_INJECT, deferred_value, deferred);
      repeat (8)
        @(posedge control.ring_clk);
      if (deferred.done)
        bench_fail("E4: ECC_INJECT write after a ring reset answered while the unlock queue was full");

      // the frame's ring edge, and the clk edge that takes the second beat `offset` cycles before it
      @(posedge control.ring_clk);
      start = $realtime;
      @(posedge control.clk);
      ahead = int'($ceil((offset + 4) * clk_period / ring_period));
      if (ahead < 3)
        ahead = 3;
      edge_time = start + ahead * ring_period;
      beat_edge = int'($floor((edge_time - $realtime) / clk_period)) - offset;
      cut = clk_period * (0.1 + 0.8 * random.below(100) / 100.0);
      fork
        begin
          repeat (beat_edge - 2)
            @(posedge control.clk);
          #(clk_period / 2);
          stash.hold_second = 0;
        end
        begin
          repeat (ahead - 2)
            @(posedge control.ring_clk);
          if (form == 4) begin
            #(ring_period - 5.0);
            ring_reset_assert();
            #3.0;
            control.ring_rst_n = 1;
            #0.5;
            dropped = ring_send(1'b1, REG_ECC_INJECT, dropped_value);
            @(posedge control.ring_clk);
          end
          else begin
            #1.0;
            dropped = ring_send(1'b1, REG_ECC_INJECT, dropped_value);
            @(posedge control.ring_clk);
            case (form)
              0, 1: #(ring_period - cut);
              2: #(ring_period - 5.0);
              default: #(ring_period - 2.0 - 1.5 * clk_period);
            endcase
            ring_reset_assert();
            case (form)
              2: #3.0;
              3: #(1.5 * clk_period);
              default: ;
            endcase
            if (form >= 2)
              control.ring_rst_n = 1;
          end
          @(posedge control.ring_clk);
          frame_cycle = control.cycle;
          if ($realtime - edge_time > 1.0 || edge_time - $realtime > 1.0 ||
              dropped.sent_time - (edge_time - ring_period) > 1.0 || edge_time - ring_period - dropped.sent_time > 1.0)
            bench_fail($sformatf("E4: frame at %t, not at the ring edge at %t", dropped.sent_time + ring_period,
                                 edge_time));
          if (form == 0) begin
            #(clk_period / 2);
            control.ring_rst_n = 1;
          end
          if (form == 1) begin
            @(posedge control.ring_clk);
            #10.0;
            control.ring_rst_n = 1;
          end
        end
      join
      if (stash.last_beat < 0)
        bench_fail($sformatf("E4: the stash's second beat not taken before the %s", where));
      measured = int'(frame_cycle - 1 - stash.last_beat);
      where = $sformatf("frame %0d clk cycles after the stash's second beat, %s", measured, e4_form_name(form));
      foreach (ring_pending[index])
        if (ring_pending[index] == dropped) begin
          ring_pending.delete(index);
          break;
        end

      // the first access that the node takes after the second reset, then what was performed
      repeat (3)
        @(posedge control.ring_clk);
      ring_busy = 0;
      ring_read(REG_ECC_INJECT, value);
      if (value == 32'h1)
        bench_fail($sformatf("E4: ECC_INJECT read after a second ring reset, %s, answered 00000001", where));
      dropped_run = value == dropped_value;
      deferred_run = value == deferred_value;
      if (dropped_run)
        bench_fail($sformatf("E4: write dropped in a ring reset was performed, %s: ECC_INJECT reads %h", where, value));
      if (!deferred_run && value != injected)
        bench_fail($sformatf({"E4: ECC_INJECT reads %h after a second ring reset, %s, expected %h, or %h from the ",
                              "write deferred across it"}, value, where, injected, deferred_value));
      if (!deferred.dropped) begin
        if (deferred.status != STATUS_OK)
          bench_fail($sformatf("E4: ECC_INJECT write held behind the UNLOCK write answered status %0d",
                               deferred.status));
        if (!deferred_run)
          bench_fail($sformatf("E4: ECC_INJECT write held behind the UNLOCK write answered OK and not performed, %s",
                               where));
      end
      injected = value;

      wait_idle();
      wait_unlock_done("E4 unlocks");
      foreach (queued[index])
        model.unlock(queued[index]);
      model.unlock(held_line);
    endtask

    // E4: the take of a held UNLOCK write met by a frame dropped in a second ring reset, swept over the frame's ring
    // edge from 0 to 31 clk cycles after the stash's second beat in each form of that reset. The dropped frame is
    // never performed, and the write deferred behind the held one is performed unless the second reset dropped its
    // answer. The two clocks drift through each other's edges over the run, so a trial whose beat or frame missed
    // its edge by a picosecond is repeated, twice at most.
    task e4_frame_in_reset();
      int measured;
      int deferred_count[5];
      bit deferred_run;
      bit [31:0] injected;
      bit reached[5][32];
      real start;
      real clk_period;
      real ring_period;
      int trial;
      int repeats;
      @(posedge control.clk);
      start = $realtime;
      @(posedge control.clk);
      clk_period = $realtime - start;
      @(posedge control.ring_clk);
      start = $realtime;
      @(posedge control.ring_clk);
      ring_period = $realtime - start;
      ring_read(REG_ECC_INJECT, injected);
      trial = 0;
      repeats = 0;
      for (int form = 0; form < 5; form++) begin
        deferred_count[form] = 0;
        for (int offset = 0; offset < 32; offset++)
          for (int attempt = 0; attempt < 3 && !reached[form][offset]; attempt++) begin
            e4_trial(trial, offset, form, clk_period, ring_period, injected, measured, deferred_run);
            trial++;
            if (measured >= 0 && measured < 32)
              reached[form][measured] = 1;
            if (measured != offset) begin
              repeats++;
              $display("E4 frame planned %0d clk cycles after the stash's second beat, %s, came %0d after it", offset,
                       e4_form_name(form), measured);
            end
            deferred_count[form] += deferred_run;
          end
      end
      for (int form = 0; form < 5; form++) begin
        string missing;
        missing = "";
        for (int offset = 0; offset < 32; offset++)
          if (!reached[form][offset])
            missing = {missing, $sformatf(" %0d", offset)};
        if (missing != "")
          bench_fail($sformatf("E4: frame never placed at offsets%s, %s", missing, e4_form_name(form)));
        $display("E4 %s: 32 offsets, deferred write performed %0d", e4_form_name(form), deferred_count[form]);
      end
      $display("E4: %0d trials, %0d of them repeated", trial, repeats);
      ring_write(REG_ECC_INJECT, 32'd0);
    endtask

    task errata_ring();
      if (erratum_case_runs(1, 1))
        e1_held_unlock(1'b0, 1'b0);
      if (erratum_case_runs(1, 2))
        e1_held_unlock(1'b1, 1'b0);
      if (erratum_case_runs(1, 3))
        e1_reset_at_take();
      if (erratum_case_runs(1, 4))
        e1_held_unlock(1'b0, 1'b1);
      if (erratum_case_runs(1, 5))
        e1_held_unlock(1'b1, 1'b1);
      if (erratum_case_runs(4, 1))
        e4_frame_in_reset();
    endtask

    // the register ring: register map, passing frames, and ring resets alone
    task test_ring();
      bit [26:0] pool[$];
      bit [26:0] locked[$];
      bit [31:0] previous;
      real offsets[$];
      int completed_before;
      watchdog_cycles = 400000 + extra_sweep;
      if (erratum_only != 0) begin
        if (erratum_only != 1 && erratum_only != 4)
          bench_fail($sformatf("+erratum=%0d, but the ring run holds only E1's and E4's cases", erratum_only));
        errata_ring();
        return;
      end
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
      errata_ring();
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

    // the tag code word: the tag, valid, dirty and lock, and six check bits, so 28 bits at 256 sets and 27 at 512
    function int tag_code_bits();
      return 28 - (set_bits - 8);
    endfunction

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
        for (int position = 0; position < tag_code_bits(); position++) begin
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
      if (value[31] != 1'b1 || value[28:27] != 2'd3 || set_of_line(value[26:0]) != set)
        bench_fail($sformatf("ECC_ADDRESS %h after the tag code-word sweep in set %0d", value, set));
      clear_ecc();
    endtask

    // A line stashed with data bits 3 and 40 of beat 0, half 0 inverted, an uncorrectable error, and with the same
    // bits of beat 1, half 0 inverted too when asked, by a write hit of that whole half. Clean lines read into its set
    // first put it in a later way. The halves as stored are returned, indexed by beat and half.
    task double_error_line(input bit both_beats, input int fillers, output bit [26:0] line,
                           output l2c_stored_half stored[4]);
      l2c_stash stash;
      l2c_write write;
      l2c_read read;
      int set;
      set = fresh_set();
      for (int index = 0; index < fillers; index++)
        read_line(fresh_line(set), 4'(index), read);
      wait_idle();
      line = fresh_line(set);
      arm(inject_value(1'b1, 1'b0, 3, 40, 1'b1));
      stash = issue_stash(line, 1'b0);
      wait_idle();
      for (int index = 0; index < 4; index++)
        stored[index] = clean_half(stash.data[index / 2][64 * (index % 2) +: 64]);
      stored[0].data ^= (64'h1 << 3) | (64'h1 << 40);
      if (both_beats) begin
        arm(inject_value(1'b1, 1'b0, 3, 40, 1'b1));
        write = word_write(address_of(line, 1), 4'd2, 16'h00ff);
        write_and_wait(write);
        wait_idle();
        stored[2] = clean_half(write.data[0][63:0]);
        stored[2].data ^= (64'h1 << 3) | (64'h1 << 40);
      end
      expect_register(REG_ECC_INJECT, inject_value(1'b0, 1'b0, 3, 40, 1'b1), "double error written");
    endtask

    // A line filled by a two-beat read miss, then a write hit of the whole of beat 0's half 0 with data bits 3 and 40
    // injected, an uncorrectable error. The halves as stored are returned, indexed by beat and half.
    task double_error_after_fill(output bit [26:0] line, output l2c_stored_half stored[4]);
      l2c_read read;
      l2c_write write;
      int fills_before;
      line = fresh_line(fresh_set());
      fills_before = store.fills(line);
      read_line(line, 4'd1, read);
      wait_idle();
      if (store.fills(line) != fills_before + 1)
        bench_fail($sformatf("E2: read of line %h did not fill it", line));
      for (int index = 0; index < 4; index++)
        stored[index] = clean_half(read.data[index / 2][64 * (index % 2) +: 64]);
      arm(inject_value(1'b1, 1'b0, 3, 40, 1'b1));
      write = word_write(address_of(line, 0), 4'd2, 16'h00ff);
      write_and_wait(write);
      wait_idle();
      stored[0] = clean_half(write.data[0][63:0]);
      stored[0].data ^= (64'h1 << 3) | (64'h1 << 40);
      expect_register(REG_ECC_INJECT, inject_value(1'b0, 1'b0, 3, 40, 1'b1), "double error written");
    endtask

    // a whole-line read of a line whose halves the caller tracks: each beat as decoded, SLVERR where a half is
    // uncorrectable, and one count a beat for each class of error in it
    task check_stored_line(input string what, input bit [26:0] line, input l2c_stored_half stored[4],
                           inout int corrected, inout int uncorrectable, inout bit [1:0] kind, inout bit [26:0] logged);
      l2c_read read;
      read = make_read(address_of(line, 0), 4'd3);
      read.check = 0;
      issue_read(read);
      wait_read(read);
      check_stored_beats(what, line, stored, read, corrected, uncorrectable, kind, logged);
    endtask

    task check_stored_beats(input string what, input bit [26:0] line, input l2c_stored_half stored[4],
                            input l2c_read read, inout int corrected, inout int uncorrectable, inout bit [1:0] kind,
                            inout bit [26:0] logged);
      for (int beat = 0; beat < 2; beat++) begin
        bit [127:0] expected;
        bit [1:0] resp;
        bit any_single;
        bit any_double;
        any_single = 0;
        any_double = 0;
        for (int half = 0; half < 2; half++) begin
          bit [63:0] data;
          bit single;
          bit double;
          data_decode(stored[beat * 2 + half].data, stored[beat * 2 + half].check, data, single, double);
          expected[64 * half +: 64] = data;
          any_single |= single;
          any_double |= double;
        end
        resp = any_double ? RESP_SLVERR : RESP_OKAY;
        if (read.resp[beat] != resp || read.data[beat] != expected)
          bench_fail($sformatf("%s: read of line %h beat %0d resp %0d data %h, expected resp %0d data %h", what, line,
                               beat, read.resp[beat], read.data[beat], resp, expected));
        if (any_double || any_single) begin
          logged = line;
          kind = any_double ? 2'd2 : 2'd1;
        end
        uncorrectable += any_double;
        corrected += any_single;
      end
    endtask

    task expect_ecc_log(input int corrected, input int uncorrectable, input bit [1:0] kind, input bit [26:0] logged,
                        input string what);
      expect_ecc_count(corrected, uncorrectable, what);
      expect_register(REG_ECC_ADDRESS, kind == 2'd0 ? 32'd0 : {1'b1, 2'b00, kind, logged}, what);
    endtask

    // A write hit into halves tracked by the caller, after ECC_INJECT was rewritten (armed with one bit or two, or
    // disarmed with bit 0 as its first bit). Each written half follows its own beat's strobes. Returns the poisoning
    // events that the write counts, one however many halves it poisons.
    task merge_write(input string what, input bit [26:0] line, inout l2c_stored_half stored[4], input bit [1:0] beats,
                     input bit [15:0] strobes[2], input int inject, output int events, input int inject_second = -1);
      l2c_write write;
      bit lowest;
      if (beats == 2'b11)
        write = make_write(address_of(line, 0), 4'd1, 8'd1, 3'd4, BURST_INCR);
      else
        write = make_write(address_of(line, beats[1]), 4'd1, 8'd0, 3'd4, BURST_INCR);
      for (int beat = 0; beat < 2; beat++)
        if (beats[beat]) begin
          write.data.push_back(random.beat());
          write.strobe.push_back(strobes[beat]);
        end
      if (inject >= 0)
        arm(inject_value(1'b1, 1'b0, inject, inject_second < 0 ? 0 : inject_second, inject_second >= 0));
      else
        ring_write(REG_ECC_INJECT, inject_value(1'b0, 1'b0, 0, 0, 1'b0));
      clear_ecc();
      write_and_wait(write);
      wait_idle();
      if (write.resp != RESP_OKAY)
        bench_fail($sformatf("%s: write answered %0d, expected OKAY", what, write.resp));

      // an armed injection goes into the lowest-addressed half that the write stores
      events = 0;
      lowest = 1;
      for (int beat = 0; beat < 2; beat++) begin
        bit poisoned;
        int index;
        if (!beats[beat])
          continue;
        index = beats == 2'b11 ? beat : 0;
        poisoned = 0;
        for (int half = 0; half < 2; half++) begin
          bit [7:0] strobe;
          bit [71:0] mask;
          strobe = write.strobe[index][8 * half +: 8];
          if (strobe == 8'd0)
            continue;
          mask = lowest && inject >= 0 ? 72'h1 << inject : 72'h0;
          if (lowest && inject_second >= 0)
            mask |= 72'h1 << inject_second;
          lowest = 0;
          poisoned |= model.merge_half(stored[beat * 2 + half], write.data[index][64 * half +: 64], strobe, mask);
        end
        events += poisoned;
      end
      if (events > 1)
        events = 1;
    endtask

    // E2: a write that merges into a half read with an uncorrectable error. The half is stored poisoned unless the
    // strobes cover all of it, the write counts once as an uncorrectable error and logs its line, and every later
    // read of the half answers SLVERR with the merged data.
    task e2_partial_write(input string what, input bit both_beats, input bit [1:0] beats, input bit [15:0] strobes[2],
                          input int inject, input int fillers, input int inject_second = -1, input bit filled = 0);
      bit [26:0] line;
      l2c_stored_half stored[4];
      int events;
      int corrected;
      int uncorrectable;
      bit [1:0] kind;
      bit [26:0] logged;
      if (filled)
        double_error_after_fill(line, stored);
      else
        double_error_line(both_beats, fillers, line, stored);
      merge_write({"E2: ", what}, line, stored, beats, strobes, inject, events, inject_second);
      corrected = 0;
      uncorrectable = events;
      kind = events > 0 ? 2'd2 : 2'd0;
      logged = line;
      expect_ecc_log(corrected, uncorrectable, kind, logged, $sformatf("E2: %s, after the write", what));
      for (int pass = 1; pass <= 2; pass++) begin
        check_stored_line($sformatf("E2: %s, read %0d", what, pass), line, stored, corrected, uncorrectable, kind,
                          logged);
        expect_ecc_log(corrected, uncorrectable, kind, logged, $sformatf("E2: %s, after read %0d", what, pass));
      end
      $display({"E2 %s: %0d poisoning events, syndrome %02h in half 0 of beat 0, two reads counted %0d corrected ",
                "and %0d uncorrectable"}, what, events, data_check(stored[0].data) ^ stored[0].check, corrected,
               uncorrectable - events);

      // a clean stash over the line for the runs that follow
      void'(issue_stash(line, 1'b0));
      wait_idle();
    endtask

    // RC2: the same write beside a read miss whose only victim, a dirty line V, has an uncorrectable beat, so that its
    // eviction counts one too, logged with the line of the miss. The ports do not show in which cycle either is
    // counted, so the write comes at a range of offsets from the miss. A poisoning write counts in its data slot, in
    // which no beat is counted, so the two always give two errors and the later one's line.
    task e2_beside_eviction(input int offset, inout int write_last);
      int set;
      bit [26:0] victim;
      bit [26:0] missed;
      bit [26:0] line;
      bit [26:0] locked[$];
      l2c_stash stash;
      l2c_stored_half stored[4];
      l2c_read miss;
      l2c_write write;
      bit [31:0] count;
      bit [31:0] address;
      set = fresh_set();
      victim = fresh_line(set);
      arm(inject_value(1'b1, 1'b0, 3, 40, 1'b1));
      stash = issue_stash(victim, 1'b0);
      wait_idle();
      for (int way = 0; way < 3; way++)
        void'(issue_stash(fresh_line(set), 1'b1));
      wait_idle();
      model.allow_byte(victim, 0, stash.data[0][7:0] ^ 8'h08, control.cycle);
      model.allow_byte(victim, 5, stash.data[0][47:40] ^ 8'h01, control.cycle);
      double_error_line(1'b0, 0, line, stored);
      ring_write(REG_ECC_INJECT, inject_value(1'b0, 1'b0, 0, 0, 1'b0));
      clear_ecc();

      missed = fresh_line(set);
      miss = make_read(address_of(missed, 0), 4'd4);
      write = word_write(address_of(line, 0), 4'd5, 16'h0002);
      if (offset < 0) begin
        issue_write(write);
        wait_cycles(-offset);
        issue_read(miss);
      end
      else begin
        issue_read(miss);
        wait_cycles(offset);
        issue_write(write);
      end
      wait_read(miss);
      wait_write(write);
      wait_idle();
      if (store.writes(victim) != 1)
        bench_fail($sformatf("E2: dirty line %h, the only unlocked way, was evicted %0d times, expected once", victim,
                             store.writes(victim)));
      ring_read(REG_ECC_COUNT, count);
      ring_read(REG_ECC_ADDRESS, address);
      if (count != 32'h2_0000 ||
          (address != {1'b1, 2'b00, 2'd2, missed} && address != {1'b1, 2'b00, 2'd2, line}))
        bench_fail($sformatf({"E2: write beside an eviction with an uncorrectable beat, offset %0d: ECC_COUNT %h ",
                              "ECC_ADDRESS %h, expected 00020000 and line %h or %h"}, offset, count, address, missed,
                             line));
      if (address[26:0] == line)
        write_last++;

      void'(issue_stash(line, 1'b0));
      wait_idle();
    endtask

    // R3-3: a one-byte write over an uncorrectable half, and a read of another line whose first beat is uncorrectable.
    // In the design as built no new read takes the slot after a write lookup, so the read waits behind a miss of its
    // own ID and is looked up again once the miss's fill comes back. The memory holds that fill until 0 to 20 cycles
    // before the write is issued, which puts the read's lookup in the slot after the write's at some of them. The
    // write is counted in a cycle that counts no beat, so the two count exactly two uncorrectable errors at every
    // offset, and ECC_ADDRESS holds the line of whichever came later. The ports do not show that order, so either
    // line is accepted.
    task e2_write_then_read(input int lead, input bit [26:0] target, input l2c_stored_half target_stored[4],
                            inout int read_last);
      bit [26:0] line;
      bit [26:0] missed;
      l2c_stored_half stored[4];
      l2c_read miss;
      l2c_read read;
      l2c_write write;
      bit [31:0] count;
      bit [31:0] address;
      bit [1:0] kind;
      bit [26:0] logged;
      int corrected;
      int uncorrectable;
      string what;
      double_error_line(1'b0, 2, line, stored);
      ring_write(REG_ECC_INJECT, inject_value(1'b0, 1'b0, 0, 0, 1'b0));
      clear_ecc();

      // the read of the target waits behind a miss of its own ID
      missed = fresh_line(fresh_set());
      store.held_lines[missed] = 1'b1;
      miss = make_read(address_of(missed, 0), 4'd6);
      read = make_read(address_of(target, 0), 4'd6);
      read.check = 0;
      issue_read(miss);
      issue_read(read);
      while (store.fills(missed) == 0 || read.accepted < 0)
        @(posedge control.clk);
      wait_cycles(store.read_latency_max);

      write = word_write(address_of(line, 0), 4'd5, 16'h0002);
      store.held_lines.delete(missed);
      wait_cycles(lead);
      issue_write(write);
      wait_write(write);
      wait_read(miss);
      wait_read(read);
      wait_idle();
      what = $sformatf({"E2: write over an uncorrectable half %0d cycles after a fill let go, read of %h with an ",
                        "uncorrectable first beat answered %0d cycles after the write's AW"}, lead, target,
                       read.first_beat - write.aw_at);
      if (write.resp != RESP_OKAY)
        bench_fail($sformatf("%s: write answered %0d, expected OKAY", what, write.resp));
      corrected = 0;
      uncorrectable = 0;
      check_stored_beats(what, target, target_stored, read, corrected, uncorrectable, kind, logged);

      // the write's poisoning
      uncorrectable++;

      ring_read(REG_ECC_COUNT, count);
      ring_read(REG_ECC_ADDRESS, address);
      if (count != {16'(uncorrectable), 16'(corrected)})
        bench_fail($sformatf("%s: ECC_COUNT %h, expected %h", what, count, {16'(uncorrectable), 16'(corrected)}));
      if (address != {1'b1, 2'b00, 2'd2, target} && address != {1'b1, 2'b00, 2'd2, line})
        bench_fail($sformatf("%s: ECC_ADDRESS %h, expected kind 2 with line %h or %h", what, address, target, line));
      if (address[26:0] == target)
        read_last++;
      $display("%s: ECC_COUNT %h, ECC_ADDRESS %h", what, count, address);

      // a clean stash over the written line for the runs that follow
      void'(issue_stash(line, 1'b0));
      wait_idle();
    endtask

    // E3: a tag error is logged with the line of the lookup that read it. Line B's tag holds one inverted bit, and
    // two-beat reads of A, in another set, and then B are accepted in consecutive slots. A's second beat may hold a
    // data error of its own. The tag error is counted a cycle after that beat, so ECC_ADDRESS ends with kind 3 and
    // B's line whatever the beat held.
    task e3_tag_error_after_read(input int data_error);
      bit [26:0] first;
      bit [26:0] second;
      l2c_read read;
      l2c_read reads[2];
      l2c_write write;
      bit [127:0] expected;
      int corrected;
      int uncorrectable;
      string what;
      what = data_error == 0 ? "clean read" : data_error == 1 ? "read with a corrected error" :
             "read with an uncorrectable error";
      first = fresh_line(fresh_set());
      second = fresh_line(fresh_set());
      read_line(first, 4'd1, read);
      read_line(second, 4'd2, read);
      wait_idle();
      expected = store.read_beat({first, 1'b1});
      if (data_error != 0) begin
        arm(data_error == 1 ? inject_value(1'b1, 1'b0, 9, 0, 1'b0) : inject_value(1'b1, 1'b0, 3, 40, 1'b1));
        write = word_write(address_of(first, 1), 4'd3, 16'h00ff);
        write_and_wait(write);
        wait_idle();
        expected[63:0] = write.data[0][63:0] ^ (data_error == 1 ? 64'h0 : (64'h1 << 3) | (64'h1 << 40));
      end
      arm(inject_value(1'b0, 1'b1, 4, 0, 1'b0));
      write_and_wait(word_write(address_of(second, 1), 4'd4, 16'h0ff0));
      wait_idle();
      clear_ecc();

      reads[0] = make_read(address_of(first, 0), 4'd5);
      reads[0].check = data_error == 0;
      reads[1] = make_read(address_of(second, 0), 4'd6);
      issue_read(reads[0]);
      issue_read(reads[1]);
      wait_read(reads[0]);
      wait_read(reads[1]);
      if (reads[1].accepted - reads[0].accepted != 2)
        bench_fail($sformatf("E3: reads of %h and %h accepted %0d cycles apart, not in consecutive slots", first,
                             second, reads[1].accepted - reads[0].accepted));
      if (reads[0].data[1] != expected || reads[0].resp[1] != (data_error == 2 ? RESP_SLVERR : RESP_OKAY))
        bench_fail($sformatf("E3: %s of %h: beat 1 resp %0d data %h, expected %h", what, first, reads[0].resp[1],
                             reads[0].data[1], expected));
      wait_idle();

      // the tag error counts once, in B's lookup
      corrected = 1 + (data_error == 1);
      uncorrectable = data_error == 2;
      $display("E3 %s of %h then %h, accepted at %0d and %0d", what, first, second, reads[0].accepted,
               reads[1].accepted);
      expect_ecc_log(corrected, uncorrectable, 2'd3, second,
                     $sformatf("E3: tag error of %h read one slot after a %s of %h", second, what, first));
      clear_ecc();
    endtask

    // A tag error and a data error in the first beat of the same read, counted in one cycle, where an uncorrectable
    // data error is logged before a tag error and a tag error before a corrected one.
    task e3_tag_error_with_own_beat(input int data_error);
      bit [26:0] line;
      l2c_stash stash;
      l2c_read read;
      bit [127:0] expected;
      bit [1:0] resp;
      string what;
      what = data_error == 1 ? "a corrected" : "an uncorrectable";

      // one stash takes both injections: bit 40 is above the tag code word, so the tag gets bit 3 alone
      line = fresh_line(fresh_set());
      arm(data_error == 1 ? inject_value(1'b1, 1'b1, 9, 0, 1'b0) : inject_value(1'b1, 1'b1, 3, 40, 1'b1));
      stash = issue_stash(line, 1'b0);
      wait_idle();
      expected = stash.data[0];
      if (data_error == 2)
        expected[63:0] ^= (64'h1 << 3) | (64'h1 << 40);
      clear_ecc();

      read = make_read(address_of(line, 0), 4'd4);
      read.check = 0;
      issue_read(read);
      wait_read(read);
      wait_idle();
      resp = data_error == 2 ? RESP_SLVERR : RESP_OKAY;
      if (read.data[0] != expected || read.resp[0] != resp)
        bench_fail($sformatf({"E3: read of %h with %s error in beat 0 and a tag error: beat 0 resp %0d data %h, ",
                              "expected resp %0d data %h"}, line, what, read.resp[0], read.data[0], resp, expected));
      $display("E3 tag error and %s error in the first beat of %h, read accepted at %0d", what, line, read.accepted);
      expect_ecc_log(1 + (data_error == 1), data_error == 2, data_error == 2 ? 2'd2 : 2'd3, line,
                     $sformatf("E3: tag error of %h with %s error in its own first beat", line, what));
      clear_ecc();
    endtask

    task errata_ecc();
      bit [15:0] strobes[2];
      int write_last;
      if (erratum_case_runs(2, 1)) begin
        strobes = '{16'h0002, 16'h0000};
        e2_partial_write("one byte written over an uncorrectable half", 1'b0, 2'b01, strobes, -1, 0);
      end
      if (erratum_case_runs(2, 2)) begin
        strobes = '{16'h00ff, 16'h0000};
        e2_partial_write("whole half written over an uncorrectable half", 1'b0, 2'b01, strobes, -1, 1);
      end
      if (erratum_case_runs(2, 3)) begin
        strobes = '{16'h0002, 16'h0000};
        e2_partial_write("one byte written with check bit 0 injected", 1'b0, 2'b01, strobes, 64, 2);
      end
      if (erratum_case_runs(2, 4)) begin
        strobes = '{16'h0002, 16'h00ff};
        e2_partial_write("two beats, a byte over beat 0 and the whole half of beat 1", 1'b1, 2'b11, strobes, -1, 1);
      end
      if (erratum_case_runs(2, 5)) begin
        strobes = '{16'h00ff, 16'h0080};
        e2_partial_write("two beats, the whole half of beat 0 and a byte over beat 1", 1'b1, 2'b11, strobes, -1, 2);
      end
      if (erratum_case_runs(2, 6)) begin
        strobes = '{16'h0010, 16'h0001};
        e2_partial_write("two beats, a byte over each", 1'b1, 2'b11, strobes, -1, 3);
      end
      if (erratum_case_runs(2, 7)) begin
        write_last = 0;
        for (int offset = -8; offset <= 12; offset++)
          e2_beside_eviction(offset, write_last);
        $display("E2 write beside an eviction: 21 offsets, the write's line logged last at %0d", write_last);
      end
      if (erratum_case_runs(2, 8)) begin
        bit [26:0] target;
        l2c_stored_half target_stored[4];
        int read_last;
        double_error_line(1'b0, 1, target, target_stored);
        read_last = 0;
        for (int lead = 0; lead <= 20; lead++)
          e2_write_then_read(lead, target, target_stored, read_last);
        $display("E2 write then a read with an uncorrectable first beat: 21 offsets, the read's line last at %0d",
                 read_last);
        void'(issue_stash(target, 1'b0));
        wait_idle();
      end
      if (erratum_case_runs(2, 9)) begin
        strobes = '{16'h0002, 16'h0000};
        e2_partial_write("one byte written with check bits 0 and 1 injected", 1'b0, 2'b01, strobes, 64, 3, 65);
      end
      if (erratum_case_runs(2, 10)) begin
        strobes = '{16'h0002, 16'h0000};
        e2_partial_write("one byte written with check bit 0 and data bit 40 injected", 1'b0, 2'b01, strobes, 64, 0, 40);
      end
      if (erratum_case_runs(2, 11)) begin
        strobes = '{16'h0002, 16'h0000};
        e2_partial_write("one byte written over a filled line's half that a whole-half write left uncorrectable", 1'b0,
                         2'b01, strobes, -1, 0, -1, 1'b1);
      end
      for (int data_error = 0; data_error < 3; data_error++)
        if (erratum_case_runs(3, data_error + 1))
          e3_tag_error_after_read(data_error);
      for (int data_error = 1; data_error < 3; data_error++)
        if (erratum_case_runs(3, data_error + 3))
          e3_tag_error_with_own_beat(data_error);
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
      watchdog_cycles = 400000 + extra_sweep;
      clear_ecc();
      if (erratum_only != 0) begin
        if (erratum_only != 2 && erratum_only != 3)
          bench_fail($sformatf("+erratum=%0d, but the ecc run holds only E2's and E3's cases", erratum_only));
        errata_ecc();
        return;
      end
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
      if (value[31] != 1'b1 || value[28:27] != 2'd3 || set_of_line(value[26:0]) != set_of_line(line))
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
      if (value[31] != 1'b1 || value[28:27] != 2'd3 || set_of_line(value[26:0]) != set_of_line(line))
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

      errata_ecc();
      data_syndrome_sweep();
      tag_syndrome_sweep();
      if (set_count > 256)
        upper_tag_errors();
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
      for (int word = 0; word < set_count / 32; word++) begin
        expect_register(REG_OVERFLOW_MAP + word, 32'd0, "OVERFLOW_MAP reset value");
        if (word < 8)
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

      // addresses without a register, the fifth just past the bitmap
      missing = '{8'h07, 8'h08, 8'h0f, 8'h18, REG_OVERFLOW_MAP + 8'(set_count / 32), 8'h30, 8'h80, 8'hff};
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
      watchdog_cycles = 150000 + extra_sweep;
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
      watchdog_cycles = 300000 + extra_sweep;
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

    // the upper half of the set index, at 512 sets

    function int upper_set();
      int set;
      set = fresh_set();
      while (set < 256)
        set = fresh_set();
      return set;
    endfunction

    // the first upper set from the given one on that holds no lock
    function int unlocked_upper_set(int first);
      for (int step = 0; step < 256; step++) begin
        int set;
        set = 256 + (first + step) % 256;
        if (model.locked_count[set] == 0)
          return set;
      end
      bench_fail("every upper set holds a lock");
      return 0;
    endfunction

    // a read of a line that the block held before a core reset: it misses and returns what memory holds
    task expect_discarded(input l2c_read read, input int fills_before, input string what);
      bit [26:0] line;
      line = line_of(read.address);
      wait_read(read);
      if (store.fills(line) != fills_before + 1)
        bench_fail($sformatf("line %h, %s in set %0d before the core reset, hit after it", line, what,
                             set_of_line(line)));
      for (int beat = 0; beat < 2; beat++)
        if (read.data[beat] != store.read_beat({line, beat[0] ^ read.address[4]}) || read.resp[beat] != RESP_OKAY)
          bench_fail($sformatf("line %h, %s in set %0d before the core reset, returned %h in beat %0d, not memory's %h",
                               line, what, set_of_line(line), read.data[beat], beat,
                               store.read_beat({line, beat[0] ^ read.address[4]})));
    endtask

    // A dirty line and three locked lines take every way of an upper set, and lines of other sets of both halves are
    // in traffic when a core reset comes. A read of the dirty line held through the reset is taken in the first cycle
    // after it. The sweep must have cleared the upper sets too: every line of the set misses and returns memory's
    // data, none of them reaches memory, and three locks in the set then succeed.
    task upper_sets_reset();
      bit [26:0] pool[$];
      bit [26:0] taken[$];
      int fills_before[$];
      int writes_before[$];
      int set;
      longint released;
      l2c_read first_read;
      l2c_read read;
      l2c_stash stash;
      make_pool(pool, 4, 4);
      set = upper_set();

      // valid and dirty, then locked
      taken.push_back(fresh_line(set));
      read_line(taken[0], 4'd1, read);
      write_and_wait(line_write(taken[0], 4'd2));
      for (int way = 1; way < 4; way++) begin
        taken.push_back(fresh_line(set));
        void'(issue_stash(taken[way], 1'b1));
      end
      wait_idle();
      for (int way = 1; way < 4; way++)
        if (!model.is_locked(taken[way]))
          bench_fail($sformatf("the model holds line %h of set %0d unlocked after its locking stash", taken[way], set));
      foreach (taken[way]) begin
        fills_before.push_back(store.fills(taken[way]));
        writes_before.push_back(store.writes(taken[way]));
      end

      // core reset in mid-traffic, with a read of the dirty line presented during it
      traffic_run = 1;
      fork
        core_traffic(pool, 20, 0);
      join_none
      wait_cycles(300 + random.below(600));
      core_reset_assert();
      core_pause = 1;
      wait_cycles(3 + random.below(12));
      first_read = make_read(address_of(taken[0], 1), 4'd9, 8'd1, 3'd4, BURST_WRAP);
      first_read.check = 0;
      issue_read(first_read);
      core_reset_release(released);
      core_pause = 0;
      wait_read(first_read);
      if (first_read.accepted - released > 300 + extra_sweep)
        bench_fail($sformatf("read held through core reset taken %0d cycles after it, not at once",
                             first_read.accepted - released));
      $display("upper sets reset: set %0d, read of %h taken %0d cycles after release", set, taken[0],
               first_read.accepted - released);
      expect_discarded(first_read, fills_before[0], "valid and dirty");
      wait_cycles(800 + extra_sweep);
      stop_traffic();
      wait_idle();

      for (int way = 1; way < 4; way++) begin
        read = make_read(address_of(taken[way], way % 2), 4'(way), 8'd1, 3'd4, BURST_WRAP);
        read.check = 0;
        issue_read(read);
        expect_discarded(read, fills_before[way], "locked");
      end
      wait_idle();
      foreach (taken[way])
        if (store.writes(taken[way]) != writes_before[way])
          bench_fail($sformatf("line %h of set %0d, held before the core reset, was written to memory after it",
                               taken[way], set));
      foreach (pool[index])
        read_line(pool[index], 4'(index), read);

      // the locks went with the reset
      clear_overflow();
      for (int way = 0; way < 3; way++) begin
        stash = issue_stash(fresh_line(set), 1'b1);
        taken.push_back(stash.line);
      end
      wait_idle();
      if (model.overflow_entries != 0)
        bench_fail($sformatf("the model expected three locks in set %0d after the core reset to succeed", set));
      check_overflow($sformatf("three locks in set %0d after the core reset", set));
      for (int way = 4; way < 7; way++) begin
        int fills;
        fills = store.fills(taken[way]);
        read_line(taken[way], 4'(way), read);
        if (store.fills(taken[way]) != fills)
          bench_fail($sformatf("line %h, locked in set %0d after the core reset, missed", taken[way], set));
      end
    endtask

    // Eight lines of one set at 256 sets, four with address bit 13 clear and four with it set, which at 512 sets are
    // two sets. Three of each four lock and the fourth is read or written, and all eight stay cached. A miss to either
    // set then evicts only that set's unlocked line, and the set's lock limit is reached and logged in each half.
    task split_set_lines();
      bit [26:0] lines[2][$];
      int sets[2];
      int failures_before;
      l2c_read read;
      sets[0] = upper_set() - 256;
      sets[1] = sets[0] + 256;
      clear_overflow();
      failures_before = model.lock_failures;
      for (int way = 0; way < 4; way++) begin
        lines[0].push_back(fresh_line(sets[0]));
        lines[1].push_back(lines[0][way] | 27'h100);
      end

      @(negedge control.clk);
      for (int way = 0; way < 3; way++)
        for (int half = 0; half < 2; half++)
          void'(issue_stash(lines[half][way], 1'b1));
      issue_read(make_read(address_of(lines[0][3]), 4'd1));
      issue_write(line_write(lines[1][3], 4'd2));
      wait_idle();
      if (model.lock_failures != failures_before)
        bench_fail("the model expected six locks in two sets to succeed");
      check_overflow($sformatf("three locks in each of sets %0d and %0d", sets[0], sets[1]));
      for (int half = 0; half < 2; half++)
        for (int way = 0; way < 4; way++) begin
          int fills;
          fills = store.fills(lines[half][way]);
          read_line(lines[half][way], 4'(way), read);
          if (store.fills(lines[half][way]) != fills || store.writes(lines[half][way]) != 0)
            bench_fail($sformatf("line %h of set %0d did not stay cached beside the lines of set %0d",
                                 lines[half][way], sets[half], sets[1 - half]));
        end

      // a miss to each set takes its own unlocked way
      for (int half = 0; half < 2; half++) begin
        read_line(fresh_line(sets[half]), 4'd3, read);
        wait_idle();
        if (store.writes(lines[1][3]) != half)
          bench_fail($sformatf("dirty line %h of set %0d written %0d times after a miss to set %0d, expected %0d",
                               lines[1][3], sets[1], store.writes(lines[1][3]), sets[half], half));
        for (int other = 0; other < 2; other++)
          for (int way = 0; way < 4; way++) begin
            int fills;
            if (way == 3 && other <= half)
              continue;
            fills = store.fills(lines[other][way]);
            read_line(lines[other][way], 4'(way + 4), read);
            if (store.fills(lines[other][way]) != fills)
              bench_fail($sformatf("line %h of set %0d missed after a miss to set %0d", lines[other][way],
                                   sets[other], sets[half]));
          end
      end

      // the lock limit in each set, logged in the lower and the upper bitmap words
      for (int half = 0; half < 2; half++) begin
        for (int lock = 3; lock < model.lock_capacity(); lock++)
          void'(issue_stash(fresh_line(sets[half]), 1'b1));
        void'(issue_stash(fresh_line(sets[half]), 1'b1));
      end
      wait_idle();
      expect_write_throughs("lock limit in both sets");
      if (model.lock_failures != failures_before + 2 || model.overflow_entries != 2)
        bench_fail("the model expected one failed lock in each set");
      check_overflow($sformatf("lock limit in sets %0d and %0d", sets[0], sets[1]));
    endtask

    // two inverted bits at the top of the shorter tag code word, the tag's top bit and the last check bit, in an upper
    // set: the way misses and is refilled from memory, so the line loses the write
    task upper_tag_errors();
      bit [26:0] line;
      bit [31:0] value;
      l2c_read read;
      int fills_before;
      line = fresh_line(upper_set());
      read_line(line, 4'd1, read);
      wait_idle();
      clear_ecc();
      arm(inject_value(1'b0, 1'b1, tag_code_bits() - 7, tag_code_bits() - 1, 1'b1));
      write_and_wait(word_write(address_of(line, 0), 4'd2, 16'hffff));
      wait_idle();
      expect_register(REG_ECC_INJECT, inject_value(1'b0, 1'b0, tag_code_bits() - 7, tag_code_bits() - 1, 1'b1),
                      "ECC_INJECT after the tag write used it");
      fills_before = store.fills(line);
      read = make_read(address_of(line, 0), 4'd3);
      read.check = 0;
      issue_read(read);
      wait_read(read);
      wait_idle();
      if (store.fills(line) != fills_before + 1)
        bench_fail($sformatf("line %h with tag code bits %0d and %0d inverted did not miss", line,
                             tag_code_bits() - 7, tag_code_bits() - 1));
      if (read.data[0] != store.read_beat({line, 1'b0}) || read.data[1] != store.read_beat({line, 1'b1}) ||
          read.resp[0] != RESP_OKAY || read.resp[1] != RESP_OKAY)
        bench_fail($sformatf("line %h refilled after an uncorrectable tag returned other data than memory", line));
      model.forget_line(line);
      ring_read(REG_ECC_COUNT, value);
      if (value[31:16] == 16'd0)
        bench_fail($sformatf("ECC_COUNT %h after an uncorrectable tag error", value));
      ring_read(REG_ECC_ADDRESS, value);
      if (value[31] != 1'b1 || value[28:27] != 2'd3 || set_of_line(value[26:0]) != set_of_line(line))
        bench_fail($sformatf("ECC_ADDRESS %h after an uncorrectable tag error in set %0d", value, set_of_line(line)));
      read_line(line, 4'd4, read);
      clear_ecc();
    endtask

    // a failed lock in one set of each upper word of OVERFLOW_MAP, each at another bit position
    task upper_bitmap();
      bit [26:0] locked[$];
      clear_overflow();
      for (int word = 8; word < 16; word++) begin
        int set;
        set = unlocked_upper_set(word * 32 + word * 13 % 32);
        lock_set(set, model.lock_capacity(), locked);
        void'(issue_stash(fresh_line(set), 1'b1));
        wait_idle();
      end
      expect_write_throughs("failed locks in the upper sets");
      if (model.overflow_entries != 8 || model.overflow_overrun)
        bench_fail("the model expected eight failed locks in the log");
      check_overflow("a failed lock in each upper bitmap word");
      ring_write(REG_OVERFLOW, 32'h2);
      model.clear_map();
      check_overflow("upper bitmap cleared");
      ring_write(REG_OVERFLOW, 32'h1);
      model.clear_log();
      check_overflow("log cleared after the upper bitmap");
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
