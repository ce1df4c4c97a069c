module l2c_axi_slave
  import l2c_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,

  // AXI4 slave
  input  logic [3:0]   s_axi_awid,
  input  logic [31:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [3:0]   s_axi_arid,
  input  logic [31:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [3:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // new read
  output logic         ar_valid,
  output logic         ar_supported,
  output logic [26:0]  ar_line,
  output logic         ar_first_beat,
  output logic         ar_two_beats,
  output logic [2:0]   ar_entry,
  input  logic         ar_allow,

  // replay
  output logic         replay_valid,
  output logic [2:0]   replay_entry,
  output logic [26:0]  replay_line,
  output logic         replay_first_beat,
  output logic         replay_two_beats,
  input  logic         replay_take,
  output logic         read_hold,
  input  logic         read_in_flight,

  // select stage
  output logic [7:0]   read_blocked,
  output logic         read_room,
  input  logic         read_push,
  input  logic         read_last,
  input  logic [2:0]   read_entry,
  input  logic [127:0] read_data,
  input  logic         read_error,

  // decisions and line buffers
  input  logic         decision_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  decision_t    decision,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   busy,
  input  logic [7:0]   wake,

  // write at the head of the AW order
  output logic         write_valid,
  output logic [26:0]  write_line,
  output logic [127:0] write_data [2],
  output logic [15:0]  write_strobe [2],
  output logic [1:0]   write_halves [2]
);

  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam int READS = 8;
  localparam int R_DEPTH = 3;

  // AR register
  logic [3:0]   ar_id;
  logic [31:0]  ar_address;
  logic [7:0]   ar_length;
  logic [2:0]   ar_size;
  logic [1:0]   ar_burst;

  // read table
  logic [READS-1:0]  entry_valid;
  logic [READS-1:0]  entry_error;
  logic [READS-1:0]  entry_in_pipe;
  logic [READS-1:0]  entry_waiting;
  logic [2:0]        entry_wait_buffer [READS];
  logic [3:0]        entry_id [READS];
  logic [26:0]       entry_line [READS];
  logic [READS-1:0]  entry_first_beat;
  logic [READS-1:0]  entry_two_beats;
  logic [7:0]        entry_length [READS];
  logic [READS-1:0]  older [READS];
  logic [READS-1:0]  freeing;
  logic              allocate;
  logic [2:0]        free_entry;
  logic [3:0]        free_count;
  logic              served;
  logic [READS-1:0]  replayable;
  logic [2:0]        replay_pick;
  logic              replay_found;
  logic [2:0]        replay_start;
  logic [READS-1:0]  error_ready;

  // error bursts
  logic              error_active;
  logic [2:0]        error_entry;
  logic [7:0]        error_beats;
  logic              error_push;
  logic [2:0]        error_pick;

  // R queue
  logic [1:0]        r_count;
  logic [3:0]        r_id [R_DEPTH];
  logic [127:0]      r_data [R_DEPTH];
  logic              r_error [R_DEPTH];
  logic              r_last [R_DEPTH];
  logic              r_pop;
  logic              r_push;
  logic [3:0]        r_push_id;
  logic [127:0]      r_push_data;
  logic              r_push_error;
  logic              r_push_last;
  logic [1:0]        r_count_next;
  logic [1:0]        r_slot;

  // AW register and W queue
  logic              aw_valid;
  logic [3:0]        aw_id;
  logic [31:0]       aw_address;
  logic [7:0]        aw_length;
  logic [2:0]        aw_size;
  logic [1:0]        aw_burst;
  logic              aw_supported;
  logic              aw_take;
  logic              aw_done;
  logic [1:0]        w_count;
  logic [127:0]      w_data [2];
  logic [15:0]       w_strobe [2];
  logic              w_push;
  logic [1:0]        w_pop;
  logic [1:0]        w_count_next;
  logic [8:0]        drain_count;
  logic [8:0]        beats;
  logic [15:0]       lanes;
  logic [3:0]        lane_first;
  logic [4:0]        lane_end;
  logic              write_done;
  logic              drain_done;

  // B queue
  logic [1:0]        b_count;
  logic [3:0]        b_id [2];
  logic              b_error [2];
  logic              b_push;
  logic              b_push_error;
  logic              b_pop;
  logic [1:0]        b_count_next;
  logic              b_room;

  // supported bursts
  function automatic logic supported(input logic [1:0] burst, input logic [7:0] length, input logic [2:0] size, input logic [4:0] offset);
    logic incr_single;
    logic incr_line;
    logic wrap_line;
    incr_single = burst == BURST_INCR && length == 8'd0 && size <= 3'd4;
    incr_line = burst == BURST_INCR && length == 8'd1 && size == 3'd4 && offset == 5'd0;
    wrap_line = burst == BURST_WRAP && length == 8'd1 && size == 3'd4 && offset[3:0] == 4'd0;
    return incr_single | incr_line | wrap_line;
  endfunction

  // AR register
  // ARREADY is high only in the cycle before an issue cycle, and only when the request unit has promised the
  // next slot; the accepted read then issues at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      ar_valid      <= 1'b0;
    end else begin
      s_axi_arready <= ar_allow & (free_count > 4'(ar_valid));
      ar_valid      <= s_axi_arvalid & s_axi_arready;
    end
  end

  // AR payload takes no reset and no enable: it is read only in the cycle after a handshake, which ar_valid marks
  always_ff @(posedge clk) begin
    ar_id      <= s_axi_arid;
    ar_address <= s_axi_araddr;
    ar_length  <= s_axi_arlen;
    ar_size    <= s_axi_arsize;
    ar_burst   <= s_axi_arburst;
  end

  assign ar_supported = supported(ar_burst, ar_length, ar_size, ar_address[4:0]);
  assign ar_line = ar_address[31:5];
  assign ar_first_beat = ar_address[4];
  assign ar_two_beats = ar_length == 8'd1;

  // read table: allocation
  always_comb begin
    free_entry = 3'd0;
    free_count = 4'd0;
    for (int entry = READS - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_entry = 3'(entry);
      end
    end
    for (int entry = 0; entry < READS; entry++) begin
      free_count = free_count + 4'(!entry_valid[entry]);
    end
  end

  assign allocate = ar_valid;
  assign ar_entry = free_entry;

  // read table: completion
  assign served = decision_valid && decision.kind == KIND_READ && (decision.outcome == OUT_READ_HIT || decision.outcome == OUT_READ_SERVE);

  always_comb begin
    freeing = '0;
    if (served) begin
      freeing[decision.entry] = 1'b1;
    end
    if (error_active && error_push && error_beats == 8'd0) begin
      freeing[error_entry] = 1'b1;
    end
  end

  // same-ID order
  // older[i] has a bit for every entry of the same ID that was accepted before entry i and is still in the table.
  // A read is served only when its row is empty.
  always_comb begin
    for (int entry = 0; entry < READS; entry++) begin
      read_blocked[entry] = |older[entry];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_error   <= '0;
      entry_in_pipe <= '0;
      entry_waiting <= '0;
      for (int entry = 0; entry < READS; entry++) begin
        older[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < READS; entry++) begin
        older[entry] <= older[entry] & ~freeing;
        if (freeing[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
        if (entry_waiting[entry] && (!busy[entry_wait_buffer[entry]] || wake[entry_wait_buffer[entry]])) begin
          entry_waiting[entry] <= 1'b0;
        end
        if (replay_take && replay_entry == 3'(entry)) begin
          entry_in_pipe[entry] <= 1'b1;
        end
        if (decision_valid && decision.kind == KIND_READ && decision.entry == 3'(entry)) begin
          entry_in_pipe[entry] <= 1'b0;
          if (decision.outcome == OUT_WAIT || decision.outcome == OUT_FILL || decision.outcome == OUT_FILL_NOALLOC) begin
            entry_waiting[entry] <= 1'b1;
          end
        end
        if (allocate && free_entry == 3'(entry)) begin
          entry_valid[entry]   <= 1'b1;
          entry_error[entry]   <= !ar_supported;
          entry_in_pipe[entry] <= ar_supported;
          entry_waiting[entry] <= 1'b0;
          for (int other = 0; other < READS; other++) begin
            older[entry][other] <= entry_valid[other] && !freeing[other] && entry_id[other] == ar_id;
          end
        end
      end
    end
  end

  // table payload takes no reset; entry_valid guards it
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < READS; entry++) begin
      if (allocate && free_entry == 3'(entry)) begin
        entry_id[entry]         <= ar_id;
        entry_line[entry]       <= ar_line;
        entry_first_beat[entry] <= ar_first_beat;
        entry_two_beats[entry]  <= ar_two_beats;
        entry_length[entry]     <= ar_length;
      end
      if (decision_valid && decision.kind == KIND_READ && decision.entry == 3'(entry)) begin
        entry_wait_buffer[entry] <= decision.buffer;
      end
    end
  end

  // replay
  always_comb begin
    for (int entry = 0; entry < READS; entry++) begin
      replayable[entry] = entry_valid[entry] && !entry_error[entry] && !entry_in_pipe[entry] && !entry_waiting[entry] && !read_blocked[entry];
      error_ready[entry] = entry_valid[entry] && entry_error[entry] && !read_blocked[entry];
    end
    error_pick = 3'd0;
    for (int entry = READS - 1; entry >= 0; entry--) begin
      if (error_ready[entry]) begin
        error_pick = 3'(entry);
      end
    end
  end

  // Replays take turns from the entry after the last one replayed, so that a read that keeps being retried cannot
  // starve one whose replay would let it proceed.
  always_comb begin
    replay_pick = replay_start;
    replay_found = 1'b0;
    for (int step = 0; step < READS; step++) begin
      if (!replay_found && replayable[3'(replay_start + 3'(step))]) begin
        replay_pick = 3'(replay_start + 3'(step));
        replay_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_start <= 3'd0;
    end else if (replay_take) begin
      replay_start <= replay_entry + 3'd1;
    end
  end

  // The candidate is registered, so that arbitration starts from flops; it is used only in issue cycles, and an
  // entry can change between the two only toward being blocked, which select then finds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= replay_found;
    end
  end

  // candidate payload takes no reset; replay_valid guards it
  always_ff @(posedge clk) begin
    replay_entry      <= replay_pick;
    replay_line       <= entry_line[replay_pick];
    replay_first_beat <= entry_first_beat[replay_pick];
    replay_two_beats  <= entry_two_beats[replay_pick];
  end

  // error bursts
  // A read that is not supported returns len + 1 SLVERR beats of zeros. It waits until no read is in the pipeline
  // and holds new reads off meanwhile, so that its beats never interleave with another burst.
  assign read_hold = (|error_ready) | error_active;
  assign error_push = error_active & (r_count != 2'(R_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_active <= 1'b0;
      error_entry  <= 3'd0;
      error_beats  <= 8'd0;
    end else if (!error_active) begin
      if ((|error_ready) && !read_in_flight && !ar_valid && !(s_axi_arvalid && s_axi_arready)) begin
        error_active <= 1'b1;
        error_entry  <= error_pick;
        error_beats  <= entry_length[error_pick];
      end
    end else if (error_push) begin
      error_beats <= error_beats - 8'd1;
      if (error_beats == 8'd0) begin
        error_active <= 1'b0;
      end
    end
  end

  // R queue
  // Entry 0 is the output register. A read is dropped at select unless two places are free, so RREADY low never
  // loses a beat.
  assign read_room = r_count <= 2'(R_DEPTH - 2);
  assign r_push = read_push | error_push;
  assign r_push_id = read_push ? entry_id[read_entry] : entry_id[error_entry];
  assign r_push_data = read_push ? read_data : 128'd0;
  assign r_push_error = !read_push || read_error;
  assign r_push_last = read_push ? read_last : error_beats == 8'd0;
  assign r_pop = s_axi_rvalid & s_axi_rready;
  assign r_count_next = r_count + 2'(r_push) - 2'(r_pop);
  assign r_slot = r_count - 2'(r_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_count      <= 2'd0;
      s_axi_rvalid <= 1'b0;
    end else begin
      r_count      <= r_count_next;
      s_axi_rvalid <= r_count_next != 2'd0;
    end
  end

  // R payload takes no reset; r_count and RVALID guard it
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < R_DEPTH; slot++) begin
      if (r_push && r_slot == 2'(slot)) begin
        r_id[slot]   <= r_push_id;
        r_data[slot] <= r_push_data;
      end else if (r_pop && slot < R_DEPTH - 1) begin
        r_id[slot]   <= r_id[slot + 1];
        r_data[slot] <= r_data[slot + 1];
      end
    end
  end

  // R control fields
  // RRESP and RLAST are reset so that no control output is unknown after reset, even while RVALID is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < R_DEPTH; slot++) begin
        r_error[slot] <= 1'b0;
        r_last[slot]  <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < R_DEPTH; slot++) begin
        if (r_push && r_slot == 2'(slot)) begin
          r_error[slot] <= r_push_error;
          r_last[slot]  <= r_push_last;
        end else if (r_pop && slot < R_DEPTH - 1) begin
          r_error[slot] <= r_error[slot + 1];
          r_last[slot]  <= r_last[slot + 1];
        end
      end
    end
  end

  assign s_axi_rid = r_id[0];
  assign s_axi_rdata = r_data[0];
  assign s_axi_rresp = r_error[0] ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rlast = r_last[0];

  // AW register
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign aw_supported = supported(aw_burst, aw_length, aw_size, aw_address[4:0]);
  assign aw_done = write_done | drain_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_valid      <= 1'b0;
      s_axi_awready <= 1'b0;
    end else begin
      aw_valid      <= aw_take | (aw_valid & ~aw_done);
      s_axi_awready <= core_ready & ~aw_take & ~(aw_valid & ~aw_done);
    end
  end

  // AW payload takes no reset; aw_valid guards it
  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_id      <= s_axi_awid;
      aw_address <= s_axi_awaddr;
      aw_length  <= s_axi_awlen;
      aw_size    <= s_axi_awsize;
      aw_burst   <= s_axi_awburst;
    end
  end

  // W queue
  assign w_push = s_axi_wvalid & s_axi_wready;
  assign w_count_next = w_count + 2'(w_push) - w_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_count      <= 2'd0;
      s_axi_wready <= 1'b0;
    end else begin
      w_count      <= w_count_next;
      s_axi_wready <= core_ready & (w_count_next != 2'd2);
    end
  end

  // W payload takes no reset; w_count guards it
  always_ff @(posedge clk) begin
    if (w_pop == 2'd2) begin
      w_data[0]   <= s_axi_wdata;
      w_strobe[0] <= s_axi_wstrb;
    end else if (w_pop == 2'd1) begin
      w_data[0]   <= (w_count == 2'd2) ? w_data[1] : s_axi_wdata;
      w_strobe[0] <= (w_count == 2'd2) ? w_strobe[1] : s_axi_wstrb;
      w_data[1]   <= s_axi_wdata;
      w_strobe[1] <= s_axi_wstrb;
    end else if (w_push) begin
      if (w_count == 2'd0) begin
        w_data[0]   <= s_axi_wdata;
        w_strobe[0] <= s_axi_wstrb;
      end else begin
        w_data[1]   <= s_axi_wdata;
        w_strobe[1] <= s_axi_wstrb;
      end
    end
  end

  // write assembly
  // A supported write is offered to the pipeline once all its beats are in; a write that is not supported takes
  // its beats as they come and answers SLVERR after the last.
  assign beats = 9'(aw_length) + 9'd1;
  assign write_done = decision_valid && decision.kind == KIND_WRITE && (decision.outcome == OUT_WRITE_HIT || decision.outcome == OUT_WRITE_MERGE);
  assign drain_done = aw_valid && !aw_supported && drain_count == beats && b_room;
  assign write_valid = aw_valid & aw_supported & (9'(w_count) >= beats) & b_room;
  assign write_line = aw_address[31:5];

  always_comb begin
    w_pop = 2'd0;
    if (write_done) begin
      w_pop = 2'(beats);
    end else if (aw_valid && !aw_supported && drain_count != beats && w_count != 2'd0) begin
      w_pop = 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 9'd0;
    end else if (aw_done) begin
      drain_count <= 9'd0;
    end else if (w_pop == 2'd1) begin
      drain_count <= drain_count + 9'd1;
    end
  end

  // byte lanes of a single beat: from the address to the end of its size's aligned container
  assign lane_first = aw_address[3:0];
  assign lane_end = ((5'(aw_address[3:0]) >> aw_size) << aw_size) + (5'd1 << aw_size);

  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      lanes[byte_index] = 5'(byte_index) >= 5'(lane_first) && 5'(byte_index) < lane_end;
    end
  end

  always_comb begin
    for (int beat = 0; beat < 2; beat++) begin
      if (aw_length == 8'd0) begin
        write_data[beat] = w_data[0];
        write_strobe[beat] = (1'(beat) == aw_address[4]) ? (w_strobe[0] & lanes) : 16'd0;
      end else begin
        write_data[beat] = w_data[1'(beat) ^ aw_address[4]];
        write_strobe[beat] = w_strobe[1'(beat) ^ aw_address[4]];
      end
      write_halves[beat] = {|write_strobe[beat][15:8], |write_strobe[beat][7:0]};
    end
  end

  // B queue
  assign b_room = b_count != 2'd2;
  assign b_push = write_done | drain_done;
  assign b_push_error = !write_done;
  assign b_pop = s_axi_bvalid & s_axi_bready;
  assign b_count_next = b_count + 2'(b_push) - 2'(b_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_count      <= 2'd0;
      s_axi_bvalid <= 1'b0;
    end else begin
      b_count      <= b_count_next;
      s_axi_bvalid <= b_count_next != 2'd0;
    end
  end

  // B payload takes no reset; b_count and BVALID guard it
  always_ff @(posedge clk) begin
    if (b_push && (b_count - 2'(b_pop)) == 2'd0) begin
      b_id[0] <= aw_id;
    end else if (b_pop) begin
      b_id[0] <= b_id[1];
    end
    if (b_push && (b_count - 2'(b_pop)) == 2'd1) begin
      b_id[1] <= aw_id;
    end
  end

  // B control field, reset like RRESP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_error[0] <= 1'b0;
      b_error[1] <= 1'b0;
    end else begin
      if (b_push && (b_count - 2'(b_pop)) == 2'd0) begin
        b_error[0] <= b_push_error;
      end else if (b_pop) begin
        b_error[0] <= b_error[1];
      end
      if (b_push && (b_count - 2'(b_pop)) == 2'd1) begin
        b_error[1] <= b_push_error;
      end
    end
  end

  assign s_axi_bid = b_id[0];
  assign s_axi_bresp = b_error[0] ? RESP_SLVERR : RESP_OKAY;

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(read_push && error_push));
  assert property (@(posedge clk) disable iff (!rst_n) !(r_push && r_count == 2'(R_DEPTH) && !r_pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(allocate && free_count == 4'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(b_push && b_count == 2'd2));

endmodule
