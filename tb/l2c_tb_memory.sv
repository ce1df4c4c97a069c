`timescale 1ns/1ps

module l2c_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic [3:0]   m_axi_awid,
  input  logic [31:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  output logic [3:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  input  logic [3:0]   m_axi_arid,
  input  logic [31:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  output logic [3:0]   m_axi_rid,
  output logic [127:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready
);
  import l2c_ref_model_pkg::*;

  l2c_memory_store store;
  l2c_ref_model model;
  l2c_random random;
  longint write_horizon = 20000;

  l2c_memory_write fills[$];
  l2c_memory_write returning;
  int return_beat;
  l2c_memory_write writes[$];
  l2c_memory_write answers[$];
  l2c_memory_write answering;
  bit [127:0] early_data[$];
  bit [15:0] early_strobe[$];
  int w_beat;
  int fills_in_flight[bit [26:0]];
  int writes_in_flight[bit [26:0]];
  bit [15:0] ids_in_use;
  int reset_edges;

  // AXI4 lets a slave wait for valid before ready, never a master for ready before valid
  localparam int VALID_WAIT_LIMIT = 32;
  longint aw_taken;
  longint w_taken;
  int w_wait;
  int aw_wait;

  logic ar_held;
  logic [48:0] ar_held_payload;
  logic aw_held;
  logic [48:0] aw_held_payload;
  logic w_held;
  logic [144:0] w_held_payload;
  logic [48:0] ar_payload;
  logic [48:0] aw_payload;

  assign ar_payload = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};
  assign aw_payload = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};

  initial begin
    m_axi_awready = 0;
    m_axi_wready = 0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_bvalid = 0;
    m_axi_arready = 0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 0;
    m_axi_rvalid = 0;
    returning = null;
    answering = null;
    return_beat = 0;
    w_beat = 0;
    ids_in_use = '0;
    reset_edges = 0;
    aw_taken = 0;
    w_taken = 0;
    w_wait = 0;
    aw_wait = 0;
    ar_held = 0;
    aw_held = 0;
    w_held = 0;
    ar_held_payload = '0;
    aw_held_payload = '0;
    w_held_payload = '0;
  end

  function automatic int latency(int low, int high);
    return random == null ? low : random.range(low, high);
  endfunction

  function automatic void drop_all();
    fills.delete();
    writes.delete();
    answers.delete();
    early_data.delete();
    early_strobe.delete();
    fills_in_flight.delete();
    writes_in_flight.delete();
    returning = null;
    answering = null;
    return_beat = 0;
    w_beat = 0;
    ids_in_use = '0;
    aw_taken = 0;
    w_taken = 0;
    w_wait = 0;
    aw_wait = 0;
    ar_held = 0;
    aw_held = 0;
    w_held = 0;
    if (store != null) begin
      store.fills_outstanding = 0;
      store.writes_outstanding = 0;
    end
  endfunction

  // a write with its address and both beats: checked against the line image, then stored
  function automatic void perform(l2c_memory_write write);
    bit [26:0] line;
    line = line_of(write.address);
    if (model != null)
      for (int offset = 0; offset < 32; offset++) begin
        bit [7:0] value;
        value = write.data[offset / 16][(offset % 16) * 8 +: 8];
        if (!model.memory_write_allows(line, offset, value, cycle, write_horizon))
          bench_fail($sformatf("m_axi write of line %h carries %02h at byte %0d, allowed:%s", line, value, offset,
                               model.describe(line, offset)));
      end
    if (model != null)
      model.memory_write_seen(write);
    store.write_beat({line, 1'b0}, write.data[0], 16'hffff);
    store.write_beat({line, 1'b1}, write.data[1], 16'hffff);
    write.due = cycle + latency(store.write_latency_min, store.write_latency_max);
    answers.push_back(write);
  endfunction

  function automatic bit first_of_id(l2c_memory_write list[$], int position);
    for (int index = 0; index < position; index++)
      if (list[index].id == list[position].id)
        return 0;
    return 1;
  endfunction

  always @(posedge clk) begin : channels
    int eligible[$];
    if (store == null) begin
      m_axi_arready <= 0;
      m_axi_awready <= 0;
      m_axi_wready <= 0;
    end
    else if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 3 && (m_axi_arvalid !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 ||
                               m_axi_rready !== 1'b0 || m_axi_bready !== 1'b0))
        bench_fail("m_axi valid or ready output not low in core reset");
      drop_all();
      m_axi_arready <= 0;
      m_axi_awready <= 0;
      m_axi_wready <= 0;
      m_axi_rvalid <= 0;
      m_axi_bvalid <= 0;
      m_axi_rlast <= 0;
    end
    else begin
      reset_edges = 0;

      // valid held with a stable payload until its handshake
      if (ar_held && (m_axi_arvalid !== 1'b1 || ar_payload !== ar_held_payload))
        bench_fail("m_axi AR dropped or changed before its handshake");
      if (aw_held && (m_axi_awvalid !== 1'b1 || aw_payload !== aw_held_payload))
        bench_fail("m_axi AW dropped or changed before its handshake");
      if (w_held && (m_axi_wvalid !== 1'b1 || {m_axi_wdata, m_axi_wstrb, m_axi_wlast} !== w_held_payload))
        bench_fail("m_axi W dropped or changed before its handshake");
      ar_held = m_axi_arvalid === 1'b1 && m_axi_arready !== 1'b1;
      ar_held_payload = ar_payload;
      aw_held = m_axi_awvalid === 1'b1 && m_axi_awready !== 1'b1;
      aw_held_payload = aw_payload;
      w_held = m_axi_wvalid === 1'b1 && m_axi_wready !== 1'b1;
      w_held_payload = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
      if ($isunknown({m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready}))
        bench_fail("m_axi valid or ready output unknown out of reset");

      // A W beat is owed from the AW handshake of its burst, or after the first beat of a burst. A master that waits
      // for WREADY hangs where the memory raises WREADY only after WVALID, so a long wait fails here.
      if ((w_beat == 1 || 2 * aw_taken > w_taken) && m_axi_wvalid !== 1'b1)
        w_wait++;
      else
        w_wait = 0;
      if (w_taken > 2 * aw_taken && m_axi_awvalid !== 1'b1)
        aw_wait++;
      else
        aw_wait = 0;
      if (w_wait > VALID_WAIT_LIMIT)
        bench_fail($sformatf("m_axi WVALID low for %0d cycles with a W beat owed", w_wait));
      if (aw_wait > VALID_WAIT_LIMIT)
        bench_fail($sformatf("m_axi AWVALID low for %0d cycles after W beats of its burst", aw_wait));
      aw_taken += longint'(m_axi_awvalid && m_axi_awready);
      w_taken += longint'(m_axi_wvalid && m_axi_wready);

      // fills
      if (m_axi_arvalid && m_axi_arready) begin
        l2c_memory_write fill;
        bit [26:0] line;
        line = line_of(m_axi_araddr);
        if (m_axi_arlen != 8'd1 || m_axi_arsize != 3'd4 || m_axi_arburst != BURST_WRAP || m_axi_araddr[3:0] != 4'd0)
          bench_fail($sformatf("fill is not a WRAP burst of two 16-byte beats: addr %h len %0d size %0d burst %0d",
                               m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst));
        if (store.line_buffers > 0 && m_axi_arid >= store.line_buffers)
          bench_fail($sformatf("fill ID %0d names no line buffer", m_axi_arid));
        if (ids_in_use[m_axi_arid])
          bench_fail($sformatf("fill ID %0d reused while its fill is outstanding", m_axi_arid));
        if (fills_in_flight.exists(line) && fills_in_flight[line] > 0)
          bench_fail($sformatf("second fill of line %h while one is outstanding", line));
        if (writes_in_flight.exists(line) && writes_in_flight[line] > 0)
          bench_fail($sformatf("fill of line %h issued before the write of that line completed", line));
        fill = new;
        fill.id = m_axi_arid;
        fill.address = m_axi_araddr;
        fill.cycle = cycle;
        fill.due = cycle + latency(store.read_latency_min, store.read_latency_max);
        fill.error = store.fail_next_fill;
        store.fail_next_fill = 0;
        fills.push_back(fill);
        ids_in_use[m_axi_arid] = 1'b1;
        fills_in_flight[line] = fills_in_flight.exists(line) ? fills_in_flight[line] + 1 : 1;
        store.fills_total++;
        store.fills_outstanding++;
        store.fills_of_line[line] = store.fills(line) + 1;
        store.last_fill_address[line] = m_axi_araddr;
        if (store.fills_outstanding > store.fills_outstanding_max)
          store.fills_outstanding_max = store.fills_outstanding;
        if (store.line_buffers > 0 && store.fills_outstanding > store.line_buffers - 1)
          bench_fail($sformatf("%0d fills outstanding with %0d line buffers", store.fills_outstanding,
                               store.line_buffers));
      end

      // evictions and write-throughs
      if (m_axi_awvalid && m_axi_awready) begin
        l2c_memory_write write;
        bit [26:0] line;
        line = line_of(m_axi_awaddr);
        if (m_axi_awlen != 8'd1 || m_axi_awsize != 3'd4 || m_axi_awburst != BURST_INCR || m_axi_awaddr[4:0] != 5'd0)
          bench_fail($sformatf("memory write is not two INCR beats from beat 0: addr %h len %0d size %0d burst %0d",
                               m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst));
        write = new;
        write.id = m_axi_awid;
        write.address = m_axi_awaddr;
        write.cycle = cycle;
        write.error = store.fail_next_write;
        store.fail_next_write = 0;
        write.beats = 0;
        writes.push_back(write);
        writes_in_flight[line] = writes_in_flight.exists(line) ? writes_in_flight[line] + 1 : 1;
        store.writes_total++;
        store.writes_outstanding++;
        store.writes_of_line[line] = store.writes(line) + 1;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (m_axi_wstrb != 16'hffff)
          bench_fail($sformatf("memory write beat with strobes %h", m_axi_wstrb));
        if (m_axi_wlast != (w_beat == 1))
          bench_fail($sformatf("memory write beat %0d with WLAST %0b", w_beat, m_axi_wlast));
        w_beat = 1 - w_beat;
        early_data.push_back(m_axi_wdata);
        early_strobe.push_back(m_axi_wstrb);
      end
      while (writes.size() > 0 && early_data.size() > 0) begin
        writes[0].data[writes[0].beats] = early_data.pop_front();
        void'(early_strobe.pop_front());
        writes[0].beats++;
        if (writes[0].beats == 2)
          perform(writes.pop_front());
      end

      // read data, the critical beat first
      if (m_axi_rvalid && m_axi_rready) begin
        if (return_beat == 1) begin
          bit [26:0] line;
          line = line_of(returning.address);
          fills_in_flight[line]--;
          ids_in_use[returning.id] = 1'b0;
          store.fills_outstanding--;
          returning = null;
          return_beat = 0;
        end
        else
          return_beat = 1;
      end
      if (returning == null) begin
        eligible.delete();
        foreach (fills[index])
          if (fills[index].due <= cycle && first_of_id(fills, index) && !store.holds(line_of(fills[index].address)))
            eligible.push_back(index);
        if (eligible.size() > 0) begin
          int pick;
          pick = eligible[latency(0, eligible.size() - 1)];
          returning = fills[pick];
          fills.delete(pick);
          return_beat = 0;
        end
      end
      if (returning != null) begin
        bit [31:0] address;
        address = returning.address ^ (return_beat == 1 ? 32'h10 : 32'h0);
        m_axi_rvalid <= 1;
        m_axi_rid <= returning.id;
        m_axi_rdata <= store.read_beat(address[31:4]);
        m_axi_rresp <= returning.error ? RESP_SLVERR : RESP_OKAY;
        m_axi_rlast <= return_beat == 1;
      end
      else begin
        m_axi_rvalid <= 0;
        m_axi_rlast <= 0;
        m_axi_rdata <= random == null ? '0 : random.beat();
      end

      // write responses
      if (m_axi_bvalid && m_axi_bready) begin
        bit [26:0] line;
        line = line_of(answering.address);
        writes_in_flight[line]--;
        store.writes_outstanding--;
        answering = null;
      end
      if (answering == null) begin
        eligible.delete();
        foreach (answers[index])
          if (answers[index].due <= cycle && first_of_id(answers, index))
            eligible.push_back(index);
        if (eligible.size() > 0) begin
          int pick;
          pick = eligible[latency(0, eligible.size() - 1)];
          answering = answers[pick];
          answers.delete(pick);
        end
      end
      if (answering != null) begin
        m_axi_bvalid <= 1;
        m_axi_bid <= answering.id;
        m_axi_bresp <= answering.error ? RESP_SLVERR : RESP_OKAY;
      end
      else
        m_axi_bvalid <= 0;

      // A ready may also wait for its valid, as AXI allows: it then rises only in the cycle after a valid that was
      // not taken.
      m_axi_arready <= latency(0, 99) < store.ar_ready_percent &&
                       (!store.ready_after_valid || (m_axi_arvalid && !m_axi_arready));
      m_axi_awready <= latency(0, 99) < store.aw_ready_percent &&
                       (!store.ready_after_valid || (m_axi_awvalid && !m_axi_awready));
      m_axi_wready <= latency(0, 99) < store.w_ready_percent &&
                      (!store.ready_after_valid || (m_axi_wvalid && !m_axi_wready));
    end
  end

endmodule
