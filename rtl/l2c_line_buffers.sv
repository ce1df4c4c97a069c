module l2c_line_buffers
  import l2c_pkg::*;
#(
  parameter int LINE_BUFFERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue_cycle,

  // transport-stage compare
  input  logic         transport_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  lookup_t      transport,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         decision_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  decision_t    decision,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         hazard,
  output logic         hazard_serve,
  output logic [2:0]   hazard_buffer,
  output logic [3:0]   pending_ways,

  // free buffers
  output logic         free_one,
  output logic         free_two,
  output logic         stash_starved,
  output logic [2:0]   free_first,
  output logic [2:0]   free_second,
  output logic [7:0]   busy,
  output logic [7:0]   wake,

  // beats from the select stage
  input  logic [127:0] beat_q,

  // stash admission
  input  logic         stash_line_valid,
  input  logic [26:0]  stash_line,
  input  logic         stash_lock,
  input  logic [127:0] stash_beat [2],
  output logic         stash_take,
  output logic         stash_head_valid,
  output logic [2:0]   stash_head_buffer,
  output logic [26:0]  stash_head_line,
  output logic         stash_head_lock,

  // array writes of fills and stashes
  output logic         array_write_valid,
  output logic [1:0]   array_write_way,
  output logic [7:0]   array_write_set,
  input  logic         array_write_start,
  input  logic         array_write_from_beat,
  input  logic         array_write_enable,
  input  logic [1:0]   array_write_halves,
  output logic [127:0] array_write_data,
  output logic [15:0]  array_write_check,
  input  logic [1:0]   write_poison,
  input  logic         inject_data_arm,
  input  logic [6:0]   inject_first,
  input  logic [6:0]   inject_second,
  input  logic         inject_both,
  output logic         inject_data_done,

  // serve port, toward the select stage
  input  logic [2:0]   serve_buffer,
  input  logic         serve_beat,
  output logic [127:0] serve_data,

  // memory port
  output logic [7:0]   fill_request,
  output logic [7:0]   write_request,
  output logic [26:0]  buffer_line [8],
  output logic [7:0]   buffer_critical,
  input  logic         fill_taken,
  input  logic [2:0]   fill_taken_buffer,
  input  logic         write_taken,
  input  logic [2:0]   write_taken_buffer,
  input  logic [2:0]   memory_buffer,
  input  logic         memory_beat,
  output logic         memory_port_busy,
  output logic [127:0] memory_data,
  input  logic         read_valid,
  input  logic [2:0]   read_buffer,
  input  logic [127:0] read_data,
  input  logic         read_last,
  input  logic         write_done,
  input  logic [2:0]   write_done_buffer
);

  localparam int ENTRIES = LINE_BUFFERS;
  localparam int STASH_PATIENCE = 8;

  // Buffer numbers are 3 bits wide; these reads never see one past the last entry, and name entry 0 if they did.
  function automatic logic [2:0] entry_index(input logic [2:0] value);
    return 32'(value) < ENTRIES ? value : 3'd0;
  endfunction

  buffer_state_t state [ENTRIES];
  logic [26:0]   line [ENTRIES];
  logic [1:0]    way [ENTRIES];
  logic          has_way [ENTRIES];
  logic          critical [ENTRIES];
  logic          lock [ENTRIES];
  logic          owned [ENTRIES];
  logic          owner_write [ENTRIES];
  logic [2:0]    owner_entry [ENTRIES];
  logic          owner_decided [ENTRIES];
  logic          ar_sent [ENTRIES];
  logic          aw_sent [ENTRIES];
  logic [127:0]  data [ENTRIES][2];

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] array_ready;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] serveable;
  logic [2:0]         free_count;

  logic               decision_fill;
  logic               decision_noalloc;
  logic               decision_allocates;
  logic [26:0]        evicted_line;
  logic               decision_match;
  logic               evict_match;
  logic               wait_found;
  logic [2:0]         wait_buffer;
  logic               serve_found;
  logic [2:0]         serve_index;

  logic               capture_second;
  logic [2:0]         capture_buffer;
  logic               capture_beat;

  logic [2:0]         admit_buffer;
  logic [3:0]         stash_waited;
  logic               stash_patience_spent;
  logic               stash_turned_back;

  logic [2:0]         stash_order [4];
  logic [2:0]         stash_count;
  logic               stash_done;

  logic               array_candidate_valid;
  logic [2:0]         array_candidate;
  logic               array_second;
  logic [2:0]         array_pick;
  logic [127:0]       array_source;
  logic [2:0]         port_buffer;
  logic               port_beat;
  logic [127:0]       port_data;
  logic [7:0]         array_check_half [2];
  logic [71:0]        inject_mask;
  logic               inject_half;
  logic               inject_now;

  logic               read_beat;

  logic [1:0]         north_load [ENTRIES];
  logic [1:0]         south_load [ENTRIES];
  logic [127:0]       south_data [2];

  // state summaries
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free[entry] = state[entry] == BUFFER_FREE;
      array_ready[entry] = state[entry] == BUFFER_ARRAY;
    end
  end

  always_comb begin
    busy = 8'd0;
    wake = 8'd0;
    fill_request = 8'd0;
    write_request = 8'd0;
    buffer_critical = 8'd0;
    for (int entry = 0; entry < 8; entry++) begin
      buffer_line[entry] = 27'd0;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      busy[entry] = !free[entry];
      wake[entry] = state[entry] == BUFFER_NOALLOC_READY || state[entry] == BUFFER_HELD;
      fill_request[entry] = (state[entry] == BUFFER_FILL || state[entry] == BUFFER_NOALLOC_FILL) && !ar_sent[entry];
      write_request[entry] = state[entry] == BUFFER_MEMORY && !aw_sent[entry];
      buffer_line[entry] = line[entry];
      buffer_critical[entry] = critical[entry];
    end
  end

  // free buffers, lowest first
  always_comb begin
    free_count = 3'd0;
    free_first = 3'd0;
    free_second = 3'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        free_second = free_first;
        free_first = 3'(entry);
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_count = free_count + 3'(free[entry]);
    end
  end

  assign free_one = free_count >= 3'd1;
  assign free_two = free_count >= 3'd2;

  // the decision in between
  // A decision registered at the B edge that opens a lookup's transport has not reached the buffers yet, so its
  // allocations are compared here as well.
  assign decision_fill = decision.outcome == OUT_FILL;
  assign decision_noalloc = decision.outcome == OUT_FILL_NOALLOC;
  assign decision_allocates = decision_valid && (decision_fill || decision_noalloc || decision.evict);
  assign evicted_line = {decision.evict_tag, line_set(decision.line)};
  assign decision_match = decision_valid && (decision_fill || decision_noalloc) && decision.line == transport.line;
  assign evict_match = decision_valid && decision.evict && evicted_line == transport.line;

  // transport: line compare
  // A stash waits only for buffers that drain by themselves: never for an undecided stash (its own or a younger
  // one), which waits for it in turn, nor for a line fetched without a way, which only a core request drains and
  // which the stash's decision drops instead. A buffer that a decision in between serves or merges is no longer
  // offered.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = !free[entry] && state[entry] != BUFFER_HELD && line[entry] == transport.line;
      if (transport.kind == KIND_STASH && (state[entry] == BUFFER_STASH || state[entry] == BUFFER_NOALLOC_READY)) begin
        match[entry] = 1'b0;
      end
      serveable[entry] = state[entry] == BUFFER_NOALLOC_READY && transport.kind != KIND_STASH;
      if (decision_valid && (decision.outcome == OUT_READ_SERVE || decision.outcome == OUT_WRITE_MERGE) && decision.buffer == 3'(entry)) begin
        serveable[entry] = 1'b0;
      end
    end
  end

  always_comb begin
    wait_found = 1'b0;
    wait_buffer = 3'd0;
    serve_found = 1'b0;
    serve_index = 3'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (match[entry] && !serveable[entry]) begin
        wait_found = 1'b1;
        wait_buffer = 3'(entry);
      end
      if (match[entry] && serveable[entry]) begin
        serve_found = 1'b1;
        serve_index = 3'(entry);
      end
    end
    if (evict_match) begin
      wait_found = 1'b1;
      wait_buffer = decision.evict_buffer;
    end
    if (decision_match) begin
      wait_found = 1'b1;
      wait_buffer = decision.buffer;
    end
  end

  assign hazard = transport_valid & (wait_found | serve_found);
  assign hazard_serve = ~wait_found & serve_found;
  assign hazard_buffer = wait_found ? wait_buffer : serve_index;

  // transport: ways with a fill, stash or eviction in flight
  always_comb begin
    pending_ways = 4'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!free[entry] && has_way[entry] && line_set(line[entry]) == line_set(transport.line)) begin
        pending_ways[way[entry]] = 1'b1;
      end
    end
    if (decision_valid && (decision_fill || decision.outcome == OUT_STASH_WAY) && line_set(decision.line) == line_set(transport.line)) begin
      pending_ways[decision.way] = 1'b1;
    end
  end

  // stash admission
  // A stash takes a buffer only while one more stays free for an eviction, at an A edge that no decision allocates
  // at, and in a cycle with no memory beat on the shared write path.
  assign admit_buffer = free_first;
  assign stash_take = stash_line_valid & issue_cycle & ~decision_allocates & ~read_valid & free_two & (stash_count != 3'd4);

  // stash starvation
  // Core misses can take every buffer and every way that frees for as long as they keep coming, and a stash
  // then waited hundreds of cycles, in the assembly register for a buffer or admitted for a way of its set.
  // Misses get no buffer while a stash has waited STASH_PATIENCE cycles to be admitted, and from the first time
  // that the oldest admitted stash is retried or made to wait until it is performed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stash_waited <= '0;
    end else if (!stash_line_valid || stash_take) begin
      stash_waited <= '0;
    end else if (!stash_patience_spent) begin
      stash_waited <= stash_waited + 4'd1;
    end
  end

  assign stash_patience_spent = stash_waited == 4'(STASH_PATIENCE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stash_turned_back <= 1'b0;
    end else if (stash_done) begin
      stash_turned_back <= 1'b0;
    end else if (decision_valid && decision.kind == KIND_STASH && (decision.outcome == OUT_RETRY || decision.outcome == OUT_WAIT)) begin
      stash_turned_back <= 1'b1;
    end
  end

  assign stash_starved = stash_patience_spent | stash_turned_back;

  // stash order
  assign stash_done = decision_valid && decision.kind == KIND_STASH && (decision.outcome == OUT_STASH_WAY || decision.outcome == OUT_STASH_THROUGH);

  // The oldest stash is registered for the issue stage. It changes only at A edges, by admission or decision, and
  // is used in issue cycles, which follow B edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stash_head_valid <= 1'b0;
    end else begin
      stash_head_valid <= stash_count != 3'd0;
    end
  end

  // head payload takes no reset; stash_head_valid guards it
  always_ff @(posedge clk) begin
    stash_head_buffer <= stash_order[0];
    stash_head_line   <= line[entry_index(stash_order[0])];
    stash_head_lock   <= lock[entry_index(stash_order[0])];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stash_count <= 3'd0;
    end else begin
      stash_count <= stash_count + 3'(stash_take) - 3'(stash_done);
    end
  end

  // stash order payload takes no reset; stash_count guards it
  always_ff @(posedge clk) begin
    if (stash_done) begin
      for (int slot = 0; slot < 3; slot++) begin
        stash_order[slot] <= stash_order[slot + 1];
      end
      if (stash_take) begin
        stash_order[2'(stash_count - 3'd1)] <= admit_buffer;
      end
    end else if (stash_take) begin
      stash_order[stash_count[1:0]] <= admit_buffer;
    end
  end

  // captures from the select stage
  // An eviction or a merge takes its first beat from the beat register at the edge that allocates it, and its
  // second beat one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_second <= 1'b0;
    end else begin
      capture_second <= decision_valid && (decision.evict || decision.outcome == OUT_WRITE_MERGE);
    end
  end

  // capture payload takes no reset; capture_second guards it
  always_ff @(posedge clk) begin
    capture_buffer <= decision.evict ? decision.evict_buffer : decision.buffer;
    capture_beat <= !decision.first_beat;
  end

  // array writes of fills and stashes
  // The candidate is held in a register so that the data path to the macros starts from flops; a slot writes beat 0
  // at its A edge and beat 1 at its B edge, and the buffer is free after that.
  always_comb begin
    array_pick = 3'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (array_ready[entry]) begin
        array_pick = 3'(entry);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_candidate_valid <= 1'b0;
      array_candidate       <= 3'd0;
      array_write_way       <= 2'd0;
      array_write_set       <= 8'd0;
      array_second          <= 1'b0;
    end else begin
      array_second <= array_write_start;
      if (array_second) begin
        array_candidate_valid <= 1'b0;
      end else if (!array_candidate_valid && |array_ready) begin
        array_candidate_valid <= 1'b1;
        array_candidate       <= array_pick;
        array_write_way       <= way[entry_index(array_pick)];
        array_write_set       <= line_set(line[entry_index(array_pick)]);
      end
    end
  end

  assign array_write_valid = array_candidate_valid & ~array_second;

  // shared read port for array writes and memory writes
  // An array write owns the port in the issue cycle of every slot that it may be granted and in its second cycle;
  // the memory port reads only in other cycles, since its W register can wait and the slot cannot.
  assign memory_port_busy = (issue_cycle & array_candidate_valid) | array_second;
  assign port_buffer = memory_port_busy ? array_candidate : memory_buffer;
  assign port_beat = memory_port_busy ? array_second : memory_beat;
  assign port_data = data[entry_index(port_buffer)][port_beat];
  assign memory_data = port_data;

  // array write data: encode and inject
  assign array_source = array_write_from_beat ? beat_q : port_data;

  l2c_ecc72_enc u_array_enc0 (
    .data  (array_source[63:0]),
    .check (array_check_half[0])
  );

  l2c_ecc72_enc u_array_enc1 (
    .data  (array_source[127:64]),
    .check (array_check_half[1])
  );

  // The armed error goes into the lowest-addressed word that the write stores.
  assign inject_mask = (72'd1 << inject_first) | ({72{inject_both}} & (72'd1 << inject_second));
  assign inject_now = inject_data_arm & array_write_enable & (|array_write_halves);
  assign inject_half = ~array_write_halves[0];
  assign inject_data_done = inject_now;

  always_comb begin
    array_write_data = array_source;
    array_write_check = {array_check_half[1], array_check_half[0]};
    // poison: check bits 0 and 1 of the half inverted, which any read decodes as uncorrectable; an injection
    // in the same write goes on top
    array_write_check[1:0] = array_write_check[1:0] ^ {2{write_poison[0]}};
    array_write_check[9:8] = array_write_check[9:8] ^ {2{write_poison[1]}};
    if (inject_now && !inject_half) begin
      array_write_data[63:0] = array_source[63:0] ^ inject_mask[63:0];
      array_write_check[7:0] = array_write_check[7:0] ^ inject_mask[71:64];
    end
    if (inject_now && inject_half) begin
      array_write_data[127:64] = array_source[127:64] ^ inject_mask[63:0];
      array_write_check[15:8] = array_write_check[15:8] ^ inject_mask[71:64];
    end
  end

  // serve and memory ports
  assign serve_data = data[entry_index(serve_buffer)][serve_beat];

  // held fills
  // A filled way stays pending after its array write until the request that missed has been decided again, so
  // that no other miss to the set can take the way first and the two cannot evict each other for ever.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      owner_decided[entry] = decision_valid && decision.kind == (owner_write[entry] ? KIND_WRITE : KIND_READ) && decision.entry == owner_entry[entry];
    end
  end

  // entry control
  assign read_beat = read_last ? !critical[entry_index(read_buffer)] : critical[entry_index(read_buffer)];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        state[entry]   <= BUFFER_FREE;
        has_way[entry] <= 1'b0;
        ar_sent[entry] <= 1'b0;
        aw_sent[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        // decisions
        if (decision_valid && decision.buffer == 3'(entry)) begin
          case (decision.outcome)
            OUT_FILL: begin
              state[entry]   <= BUFFER_FILL;
              has_way[entry] <= 1'b1;
              ar_sent[entry] <= 1'b0;
            end
            OUT_FILL_NOALLOC: begin
              state[entry]   <= BUFFER_NOALLOC_FILL;
              has_way[entry] <= 1'b0;
              ar_sent[entry] <= 1'b0;
            end
            OUT_READ_SERVE: begin
              state[entry] <= BUFFER_FREE;
            end
            OUT_WRITE_MERGE: begin
              state[entry] <= BUFFER_CAPTURE;
            end
            default: begin
            end
          endcase
        end
        if (decision_valid && decision.evict && decision.evict_buffer == 3'(entry)) begin
          state[entry]   <= BUFFER_CAPTURE;
          has_way[entry] <= 1'b1;
        end
        // A stash that goes ahead makes a line fetched without a way stale, so that buffer is dropped.
        if (stash_done && state[entry] == BUFFER_NOALLOC_READY && line[entry] == decision.line) begin
          state[entry] <= BUFFER_FREE;
        end
        if (decision_valid && decision.entry == 3'(entry) && decision.kind == KIND_STASH) begin
          if (decision.outcome == OUT_STASH_WAY) begin
            state[entry]   <= BUFFER_ARRAY;
            has_way[entry] <= 1'b1;
          end else if (decision.outcome == OUT_STASH_THROUGH) begin
            state[entry]   <= BUFFER_MEMORY;
            aw_sent[entry] <= 1'b0;
          end
        end

        // stash admission
        if (stash_take && admit_buffer == 3'(entry)) begin
          state[entry]   <= BUFFER_STASH;
          has_way[entry] <= 1'b0;
        end

        // captures complete
        if (capture_second && capture_buffer == 3'(entry)) begin
          state[entry]   <= BUFFER_MEMORY;
          aw_sent[entry] <= 1'b0;
        end

        // memory
        if (fill_taken && fill_taken_buffer == 3'(entry)) begin
          ar_sent[entry] <= 1'b1;
        end
        if (read_valid && read_last && read_buffer == 3'(entry)) begin
          state[entry] <= state[entry] == BUFFER_NOALLOC_FILL ? BUFFER_NOALLOC_READY : BUFFER_ARRAY;
        end
        if (write_taken && write_taken_buffer == 3'(entry)) begin
          aw_sent[entry] <= 1'b1;
        end
        if (write_done && write_done_buffer == 3'(entry)) begin
          state[entry] <= BUFFER_FREE;
        end

        // array write complete
        if (array_second && array_candidate == 3'(entry)) begin
          state[entry] <= owned[entry] ? BUFFER_HELD : BUFFER_FREE;
        end
        if (state[entry] == BUFFER_HELD && owner_decided[entry]) begin
          state[entry] <= BUFFER_FREE;
        end
      end
    end
  end

  // entry payload takes no reset; the state says when it is meaningful
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (decision_valid && decision.buffer == 3'(entry) && (decision_fill || decision_noalloc)) begin
        line[entry]        <= decision.line;
        way[entry]         <= decision.way;
        critical[entry]    <= decision.first_beat;
        owned[entry]       <= 1'b1;
        owner_write[entry] <= decision.kind == KIND_WRITE;
        owner_entry[entry] <= decision.entry;
      end
      if (decision_valid && decision.evict && decision.evict_buffer == 3'(entry)) begin
        line[entry]     <= evicted_line;
        way[entry]      <= decision.way;
        critical[entry] <= 1'b0;
        owned[entry]    <= 1'b0;
      end
      if (decision_valid && decision.kind == KIND_STASH && decision.outcome == OUT_STASH_WAY && decision.entry == 3'(entry)) begin
        way[entry] <= decision.way;
      end
      if (stash_take && admit_buffer == 3'(entry)) begin
        line[entry]  <= stash_line;
        lock[entry]  <= stash_lock;
        owned[entry] <= 1'b0;
      end
    end
  end

  // data: load enables
  assign south_data[0] = stash_take ? stash_beat[0] : read_data;
  assign south_data[1] = stash_take ? stash_beat[1] : read_data;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int beat = 0; beat < 2; beat++) begin
        north_load[entry][beat] = 1'b0;
        if (decision_valid && decision.evict && decision.evict_buffer == 3'(entry) && decision.first_beat == 1'(beat)) begin
          north_load[entry][beat] = 1'b1;
        end
        if (decision_valid && decision.outcome == OUT_WRITE_MERGE && decision.buffer == 3'(entry) && decision.first_beat == 1'(beat)) begin
          north_load[entry][beat] = 1'b1;
        end
        if (capture_second && capture_buffer == 3'(entry) && capture_beat == 1'(beat)) begin
          north_load[entry][beat] = 1'b1;
        end
        south_load[entry][beat] = (read_valid && read_buffer == 3'(entry) && read_beat == 1'(beat)) || (stash_take && admit_buffer == 3'(entry));
      end
    end
  end

  // data: one clock gate per beat of each entry
  // The line data takes no reset; the entry state says when it holds a line.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar beat = 0; beat < 2; beat++) begin : g_beat
      logic gated_clk;

      l2c_clock_gate u_gate (
        .clk       (clk),
        .enable    (north_load[entry][beat] | south_load[entry][beat]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      logic [127:0] stored;

      always_ff @(posedge gated_clk) begin
        stored <= north_load[entry][beat] ? beat_q : south_data[beat];
      end

      assign data[entry][beat] = stored;
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(stash_take && decision_allocates));
  assert property (@(posedge clk) disable iff (!rst_n) !(decision_valid && (decision_fill || decision_noalloc) && !free[decision.buffer]));
  assert property (@(posedge clk) disable iff (!rst_n) !(decision_valid && decision.evict && !free[decision.evict_buffer]));
  assert property (@(posedge clk) disable iff (!rst_n) !(stash_take && stash_done && stash_count == 3'd0));

endmodule
