`timescale 1ns/1ps

module vltava_l2c_tb;
  import l2c_ref_model_pkg::*;
  import l2c_bench_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic [3:0]   s_axi_awid;
  logic [31:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [3:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [3:0]   s_axi_arid;
  logic [31:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [3:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  logic [3:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         stash_valid;
  logic         stash_ready;
  logic [127:0] stash_data;
  logic [31:5]  stash_addr;
  logic         stash_lock;

  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  l2c_tb_control_if control (.clk, .ring_clk);

  assign rst_n = control.rst_n;
  assign ring_rst_n = control.ring_rst_n;
  assign test_mode = control.test_mode;
  assign control.m_axi_busy = m_axi_arvalid || m_axi_awvalid || m_axi_wvalid;

  vltava_l2c dut (.*);

  l2c_tb_memory memory (.*, .cycle(control.cycle));

  l2c_bench bench;
  real period_ns;
  bit trace;

  // +trace prints every handshake on the core-side ports and the master port
  always @(posedge clk)
    if (trace && rst_n) begin
      if (s_axi_arvalid && s_axi_arready)
        $display("%0d AR id %0d addr %h len %0d", control.cycle, s_axi_arid, s_axi_araddr, s_axi_arlen);
      if (s_axi_rvalid && s_axi_rready)
        $display("%0d R id %0d resp %0d last %0b data %h", control.cycle, s_axi_rid, s_axi_rresp, s_axi_rlast,
                 s_axi_rdata);
      if (s_axi_awvalid && s_axi_awready)
        $display("%0d AW id %0d addr %h len %0d", control.cycle, s_axi_awid, s_axi_awaddr, s_axi_awlen);
      if (s_axi_wvalid && s_axi_wready)
        $display("%0d W strb %h last %0b data %h", control.cycle, s_axi_wstrb, s_axi_wlast, s_axi_wdata);
      if (s_axi_bvalid && s_axi_bready)
        $display("%0d B id %0d resp %0d", control.cycle, s_axi_bid, s_axi_bresp);
      if (stash_valid && stash_ready)
        $display("%0d STASH line %h lock %0b data %h", control.cycle, stash_addr, stash_lock, stash_data);
      if (m_axi_arvalid && m_axi_arready)
        $display("%0d M_AR id %0d addr %h", control.cycle, m_axi_arid, m_axi_araddr);
      if (m_axi_rvalid && m_axi_rready)
        $display("%0d M_R id %0d last %0b", control.cycle, m_axi_rid, m_axi_rlast);
      if (m_axi_awvalid && m_axi_awready)
        $display("%0d M_AW id %0d addr %h", control.cycle, m_axi_awid, m_axi_awaddr);
      if (m_axi_bvalid && m_axi_bready)
        $display("%0d M_B id %0d resp %0d", control.cycle, m_axi_bid, m_axi_bresp);
    end

  always @(posedge ring_clk)
    if (trace) begin
      if (ring_in_valid)
        $display("ring %0d in %h", control.ring_cycle, ring_in_data);
      if (ring_out_valid)
        $display("ring %0d out %h", control.ring_cycle, ring_out_data);
    end

  initial begin
    clk = 0;
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int seed;
    ring_clk = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    #(3.7 + (seed % 7) * 2.9);
    forever #25 ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    if (bench.watchdog_cycles > 0 && control.cycle > bench.watchdog_cycles)
      bench_fail($sformatf("watchdog: test %s still running after %0d cycles", bench.test_name, control.cycle));

  // a block that holds requests and moves nothing on any port for this long has hung
  longint last_transfer;

  always @(posedge clk)
    if (!rst_n || bench.core_idle() || (s_axi_arvalid && s_axi_arready) || (s_axi_rvalid && s_axi_rready) ||
        (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_bvalid && s_axi_bready) ||
        (stash_valid && stash_ready) || (m_axi_arvalid && m_axi_arready) || (m_axi_rvalid && m_axi_rready) ||
        (m_axi_awvalid && m_axi_awready) || (m_axi_wvalid && m_axi_wready) || (m_axi_bvalid && m_axi_bready))
      last_transfer = control.cycle;
    else if (control.cycle - last_transfer > 5000)
      bench_fail($sformatf("no transfer on any port since cycle %0d, with %0d reads, %0d writes, %0d stashes open",
                           last_transfer, bench.reads_outstanding + bench.ar_queue.size(),
                           bench.writes_in_order.size() + bench.aw_queue.size(),
                           bench.stash_queue.size() + bench.stash_unsettled.size()));

  // read address channel

  bit ar_started;
  int ar_wait;
  int ar_epoch;

  always @(posedge clk) begin : ar_channel
    if (ar_epoch != bench.core_epoch) begin
      ar_epoch = bench.core_epoch;
      foreach (bench.ar_queue[index]) begin
        bench.ar_queue[index].abandoned = 1;
        bench.ar_queue[index].done = 1;
      end
      bench.ar_queue.delete();
      foreach (bench.reads_in_flight[id, index]) begin
        bench.reads_in_flight[id][index].abandoned = 1;
        bench.reads_in_flight[id][index].done = 1;
      end
      for (int id = 0; id < 16; id++)
        bench.reads_in_flight[id].delete();
      bench.reads_outstanding = 0;
      ar_started = 0;
      s_axi_arvalid <= 0;
    end
    else begin
      if (s_axi_arvalid && s_axi_arready) begin
        l2c_read read;
        read = bench.ar_queue.pop_front();
        read.accepted = control.cycle;
        if (read.supported)
          bench.model.snapshot(read);
        bench.reads_in_flight[read.id].push_back(read);
        bench.reads_outstanding++;
        ar_started = 0;
      end
      if (!(s_axi_arvalid && !s_axi_arready)) begin
        if (bench.ar_queue.size() > 0) begin
          if (!ar_started) begin
            ar_started = 1;
            ar_wait = bench.ar_queue[0].delay;
          end
          if (ar_wait > 0) begin
            ar_wait--;
            s_axi_arvalid <= 0;
          end
          else begin
            s_axi_arvalid <= 1;
            s_axi_arid <= bench.ar_queue[0].id;
            s_axi_araddr <= bench.ar_queue[0].address;
            s_axi_arlen <= bench.ar_queue[0].length;
            s_axi_arsize <= bench.ar_queue[0].size;
            s_axi_arburst <= bench.ar_queue[0].burst;
          end
        end
        else
          s_axi_arvalid <= 0;
      end
    end
  end

  // read data channel and its scoreboard

  always @(posedge clk) begin : r_channel
    if (rst_n && s_axi_rvalid && s_axi_rready) begin
      l2c_read read;
      int beat;
      if (bench.reads_in_flight[s_axi_rid].size() == 0)
        bench_fail($sformatf("R beat with ID %0d and no read of that ID outstanding", s_axi_rid));
      read = bench.reads_in_flight[s_axi_rid][0];
      if (read.accepted >= control.cycle)
        bench_fail("R beat in the cycle of its AR handshake");
      beat = read.beats_seen;
      if (beat == 0)
        read.first_beat = control.cycle;
      if (s_axi_rlast != (beat == int'(read.length)))
        bench_fail($sformatf("read %h ID %0d beat %0d of %0d with RLAST %0b", read.address, read.id, beat,
                             int'(read.length) + 1, s_axi_rlast));
      read.data.push_back(s_axi_rdata);
      read.resp.push_back(s_axi_rresp);
      if (read.check)
        bench.check_read_beat(read, beat, s_axi_rdata, s_axi_rresp);
      read.beats_seen++;
      if (s_axi_rlast) begin
        read.last_beat = control.cycle;
        read.done = 1;
        void'(bench.reads_in_flight[s_axi_rid].pop_front());
        bench.reads_outstanding--;
        bench.reads_completed++;
      end
    end
    s_axi_rready <= bench.rready_percent >= 100 || bench.random.chance(bench.rready_percent);
  end

  // write address, write data and write response channels

  bit aw_started;
  int aw_wait;
  bit w_started;
  int w_wait;
  int aw_epoch;
  int w_epoch;

  always @(posedge clk) begin : aw_channel
    if (aw_epoch != bench.core_epoch) begin
      aw_epoch = bench.core_epoch;
      foreach (bench.aw_queue[index]) begin
        bench.aw_queue[index].abandoned = 1;
        bench.aw_queue[index].done = 1;
      end
      foreach (bench.writes_in_order[index]) begin
        bench.writes_in_order[index].abandoned = 1;
        bench.writes_in_order[index].done = 1;
      end
      bench.aw_queue.delete();
      bench.writes_in_order.delete();
      aw_started = 0;
      s_axi_awvalid <= 0;
    end
    else begin
      if (s_axi_awvalid && s_axi_awready) begin
        l2c_write write;
        write = bench.aw_queue.pop_front();
        write.aw_at = control.cycle;
        bench.writes_in_order.push_back(write);
        if (write.supported)
          write.op = bench.model.write_op(write, control.cycle);
        aw_started = 0;
      end
      if (!(s_axi_awvalid && !s_axi_awready)) begin
        if (bench.aw_queue.size() > 0) begin
          if (!aw_started) begin
            aw_started = 1;
            aw_wait = bench.aw_queue[0].aw_delay;
          end
          if (aw_wait > 0) begin
            aw_wait--;
            s_axi_awvalid <= 0;
          end
          else begin
            s_axi_awvalid <= 1;
            s_axi_awid <= bench.aw_queue[0].id;
            s_axi_awaddr <= bench.aw_queue[0].address;
            s_axi_awlen <= bench.aw_queue[0].length;
            s_axi_awsize <= bench.aw_queue[0].size;
            s_axi_awburst <= bench.aw_queue[0].burst;
          end
        end
        else
          s_axi_awvalid <= 0;
      end
    end
  end

  always @(posedge clk) begin : w_channel
    if (w_epoch != bench.core_epoch) begin
      w_epoch = bench.core_epoch;
      foreach (bench.w_queue[index]) begin
        bench.w_queue[index].abandoned = 1;
        bench.w_queue[index].done = 1;
      end
      bench.w_queue.delete();
      w_started = 0;
      s_axi_wvalid <= 0;
    end
    else begin
      if (s_axi_wvalid && s_axi_wready) begin
        l2c_write write;
        write = bench.w_queue[0];
        write.w_taken++;
        write.last_w_at = control.cycle;
        w_started = 0;
        if (write.w_taken == int'(write.length) + 1)
          void'(bench.w_queue.pop_front());
      end
      if (!(s_axi_wvalid && !s_axi_wready)) begin
        if (bench.w_queue.size() > 0) begin
          l2c_write write;
          int beat;
          write = bench.w_queue[0];
          beat = write.w_taken;
          if (!w_started) begin
            w_started = 1;
            w_wait = beat < write.w_delay.size() ? write.w_delay[beat] : 0;
          end
          if (w_wait > 0) begin
            w_wait--;
            s_axi_wvalid <= 0;
          end
          else begin
            s_axi_wvalid <= 1;
            s_axi_wdata <= write.data[beat];
            s_axi_wstrb <= write.strobe[beat];
            s_axi_wlast <= beat == int'(write.length);
          end
        end
        else
          s_axi_wvalid <= 0;
      end
    end
  end

  always @(posedge clk) begin : b_channel
    if (rst_n && s_axi_bvalid && s_axi_bready) begin
      l2c_write write;
      bit [1:0] expected;
      if (bench.writes_in_order.size() == 0)
        bench_fail($sformatf("B with ID %0d and no write outstanding", s_axi_bid));
      write = bench.writes_in_order[0];
      if (s_axi_bid != write.id)
        bench_fail($sformatf("B with ID %0d, but the oldest write is %h with ID %0d", s_axi_bid, write.address,
                             write.id));
      if (write.aw_at >= control.cycle || write.w_taken != int'(write.length) + 1 || write.last_w_at >= control.cycle)
        bench_fail($sformatf("B of write %h before its AW and all its W beats were taken", write.address));
      expected = write.supported ? RESP_OKAY : RESP_SLVERR;
      if (s_axi_bresp != expected)
        bench_fail($sformatf("write %h len %0d size %0d burst %0d answered %0d, expected %0d", write.address,
                             write.length,
                             write.size, write.burst, s_axi_bresp, expected));
      write.resp = s_axi_bresp;
      write.b_at = control.cycle;
      if (write.op != null)
        bench.model.complete(write.op, control.cycle);
      write.done = 1;
      bench.writes_completed++;
      void'(bench.writes_in_order.pop_front());
    end
    s_axi_bready <= bench.bready_percent >= 100 || bench.random.chance(bench.bready_percent);
  end

  // stash port

  int stash_beat;
  bit stash_started;
  int stash_wait;
  longint stash_last_beat;
  int stash_epoch;

  always @(posedge clk) begin : stash_channel
    if (stash_epoch != bench.core_epoch) begin
      stash_epoch = bench.core_epoch;
      foreach (bench.stash_queue[index]) begin
        bench.stash_queue[index].abandoned = 1;
        bench.stash_queue[index].done = 1;
      end
      foreach (bench.stash_unsettled[index]) begin
        bench.stash_unsettled[index].abandoned = 1;
        bench.stash_unsettled[index].done = 1;
      end
      bench.stash_queue.delete();
      bench.stash_unsettled.delete();
      stash_beat = 0;
      stash_started = 0;
      stash_valid <= 0;
    end
    else begin
      if (stash_valid && stash_ready) begin
        l2c_stash stash;
        stash = bench.stash_queue[0];
        if (stash_beat == 0) begin
          stash.accepted = control.cycle;
          stash.write_through = bench.model.stash_accepted(stash);
          stash.op = bench.model.stash_op(stash, control.cycle);
          bench.stash_unsettled.push_back(stash);
          bench.stashes_accepted++;
          stash_beat = 1;
          stash_wait = stash.gap;
        end
        else begin
          stash.last_beat = control.cycle;
          stash_last_beat = control.cycle;
          void'(bench.stash_queue.pop_front());
          stash_beat = 0;
          stash_started = 0;
        end
      end
      if (!(stash_valid && !stash_ready)) begin
        if (bench.stash_queue.size() > 0) begin
          l2c_stash stash;
          stash = bench.stash_queue[0];
          if (stash_beat == 0 && !stash_started) begin
            stash_started = 1;
            stash_wait = stash.delay;
          end
          if (stash_wait > 0) begin
            stash_wait--;
            stash_valid <= 0;
          end
          else if (stash_beat == 1 && stash.hold_second)
            stash_valid <= 0;
          else begin
            stash_valid <= 1;
            stash_data <= stash.data[stash_beat];
            if (stash_beat == 0) begin
              stash_addr <= stash.line;
              stash_lock <= stash.lock;
            end
            else begin
              stash_addr <= bench.random.next();
              stash_lock <= bench.random.chance(50);
            end
          end
        end
        else
          stash_valid <= 0;
      end

      // stashes settle once the port has been idle long enough after the last beat
      if (bench.stash_unsettled.size() > 0 && stash_beat == 0 &&
          control.cycle >= stash_last_beat + bench.store.stash_settle_cycles()) begin
        foreach (bench.stash_unsettled[index]) begin
          bench.model.complete(bench.stash_unsettled[index].op, control.cycle);
          bench.stash_unsettled[index].done = 1;
        end
        bench.stash_unsettled.delete();
      end
    end
  end

  // reset and protocol checks on the core-side ports

  int core_low_edges;
  int sweep_edges;
  bit sweep_bypass;
  bit quiet_after_reset;
  logic r_held;
  logic [134:0] r_held_payload;
  logic b_held;
  logic [5:0] b_held_payload;

  always @(posedge clk) begin : core_port_checks
    if (!rst_n) begin
      core_low_edges++;
      sweep_edges = 0;
      control.first_ready = -1;
      quiet_after_reset = 1;
      r_held = 0;
      b_held = 0;
      if (core_low_edges >= 3) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || stash_ready !== 1'b0)
          bench_fail("a ready output of the slave or stash port is not low in core reset");
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
          bench_fail("s_axi_bvalid or s_axi_rvalid not low in core reset");
      end
    end
    else begin
      core_low_edges = 0;
      sweep_edges++;
      if (sweep_edges == 1)
        sweep_bypass = test_mode;

      // the first ready comes exactly at the end of the tag sweep
      if (control.first_ready < 0 && (s_axi_awready || s_axi_wready || s_axi_arready || stash_ready)) begin
        control.first_ready = control.cycle;
        if (sweep_edges - 1 != bench.first_ready_delay(sweep_bypass))
          bench_fail($sformatf("first ready %0d cycles after core reset with test_mode %0d, expected %0d",
                               sweep_edges - 1, sweep_bypass, bench.first_ready_delay(sweep_bypass)));
      end
      else if (control.first_ready < 0 && sweep_edges - 1 > bench.first_ready_delay(sweep_bypass))
        bench_fail($sformatf("no ready %0d cycles after core reset with test_mode %0d, expected one at %0d",
                             sweep_edges - 1, sweep_bypass, bench.first_ready_delay(sweep_bypass)));
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, stash_ready, s_axi_bvalid, s_axi_rvalid}))
        bench_fail("a valid or ready output of the slave or stash port is unknown out of reset");
      if (sweep_edges <= 250 + bench.extra_sweep && (s_axi_awready || s_axi_wready || s_axi_arready || stash_ready))
        bench_fail($sformatf("a ready output rose %0d cycles after core reset, inside the tag sweep", sweep_edges));
      if (quiet_after_reset) begin
        if (s_axi_bvalid || s_axi_rvalid)
          bench_fail("a response after core reset with no request since");
        if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid)
          bench_fail("a memory request after core reset with no request since");
        if ((s_axi_arvalid && s_axi_arready) || (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) ||
            (stash_valid && stash_ready))
          quiet_after_reset = 0;
      end
      if (r_held && (s_axi_rvalid !== 1'b1 || {s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast} !== r_held_payload))
        bench_fail("R dropped or changed before its handshake");
      if (b_held && (s_axi_bvalid !== 1'b1 || {s_axi_bid, s_axi_bresp} !== b_held_payload))
        bench_fail("B dropped or changed before its handshake");
      r_held = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
      r_held_payload = {s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast};
      b_held = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
      b_held_payload = {s_axi_bid, s_axi_bresp};
    end
  end

  // completed operations that no read can still see are dropped now and then
  always @(posedge clk)
    if (control.cycle % 512 == 0 && bench.model != null) begin
      longint oldest;
      oldest = control.cycle;
      foreach (bench.reads_in_flight[id, index])
        if (bench.reads_in_flight[id][index].accepted < oldest)
          oldest = bench.reads_in_flight[id][index].accepted;
      bench.model.prune(oldest);
    end

  // register ring master

  int ring_low_edges;

  always @(posedge ring_clk) begin : ring_port
    longint now;
    now = control.ring_cycle;
    if (!ring_rst_n) begin
      ring_low_edges++;
      if (ring_low_edges >= 2 && ring_out_valid !== 1'b0)
        bench_fail("ring_out_valid high in ring reset");
    end
    else begin
      ring_low_edges = 0;
      if ($isunknown(ring_out_valid))
        bench_fail("ring_out_valid unknown out of ring reset");
      if (bench.ring_expected.exists(now)) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== bench.ring_expected[now])
          bench_fail($sformatf("frame %h did not pass to ring_out one cycle later (valid %b, data %h)",
                               bench.ring_expected[now],
                               ring_out_valid, ring_out_data));
        bench.ring_expected.delete(now);
      end
      else if (ring_out_valid === 1'b1)
        bench.ring_answer(now, ring_out_data);
    end
    if (bench.ring_frames.size() > 0) begin
      l2c_ring_access access;
      access = bench.ring_frames.pop_front();
      ring_in_valid <= 1;
      ring_in_data <= access.frame;
      access.sent = now + 1;
      access.sent_time = $realtime;
      if (access.pass && ring_rst_n)
        bench.ring_expected[now + 2] = access.frame;
    end
    else begin
      ring_in_valid <= 0;
      ring_in_data <= bench.random == null ? '0 : bench.random.next();
    end
  end

  // run

  initial begin
    scan_en = 0;
    scan_in = '0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    s_axi_awid = '0;
    s_axi_awaddr = '0;
    s_axi_awlen = '0;
    s_axi_awsize = '0;
    s_axi_awburst = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wlast = 0;
    s_axi_arid = '0;
    s_axi_araddr = '0;
    s_axi_arlen = '0;
    s_axi_arsize = '0;
    s_axi_arburst = '0;
    stash_valid = 0;
    stash_data = '0;
    stash_addr = '0;
    stash_lock = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    ar_epoch = 0;
    aw_epoch = 0;
    w_epoch = 0;
    stash_epoch = 0;
    ar_started = 0;
    ar_wait = 0;
    aw_started = 0;
    aw_wait = 0;
    w_started = 0;
    w_wait = 0;
    stash_beat = 0;
    stash_started = 0;
    stash_wait = 0;
    stash_last_beat = -1;
    core_low_edges = 0;
    sweep_edges = 0;
    sweep_bypass = 0;
    quiet_after_reset = 1;
    r_held = 0;
    b_held = 0;
    r_held_payload = '0;
    b_held_payload = '0;
    ring_low_edges = 0;
    last_transfer = 0;
    trace = $test$plusargs("trace");

    bench = new(control);
    memory.store = bench.store;
    memory.model = bench.model;
    memory.random = new(bench.seed + 1000);
    bench.run();
  end

endmodule
